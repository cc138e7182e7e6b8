#!/usr/bin/env python3
# ==============================================================================
# sram_view.py          An SRAM's sign-off Liberty view without power groups
# ==============================================================================

# Usage: python3 scripts/sram_view.py PLATFORM_VIEW.lib OUT.lib
#
# Sign-off adds power.macro_mw to whatever power a macro's Liberty view
# states. The specification fixes each SRAM's power for power and IR analysis
# (Ballast-BRC Specification, section 8), and the limits files hold
# those figures in power.macro_mw, so sign-off reads each SRAM through a view
# that states no power of its own. This script writes that view from the
# platform's: it removes every internal_power and leakage_power group, every
# power_lut_template and the cell_leakage_power attribute, and keeps the rest
# of the text as it stands. The view is written into build/ at build time and
# is never committed.
#
# It stops with an error, and writes nothing, when:
#   - the view it reads has no power group or attribute to remove;
#   - a timing group would change (one that holds a power group, say), or the
#     number of cells, pins, buses or timing groups would change;
#   - a removed power template is still named by what is kept.
# tests/sram_view/ holds inputs of both kinds, which make check-sram-views
# feeds to this script and expects it to refuse.

import re
import sys
from pathlib import Path

POWER_GROUPS = {"internal_power", "leakage_power", "power_lut_template"}
POWER_ATTRIBUTES = {"cell_leakage_power"}
KEPT_GROUPS = ("cell", "pin", "bus", "timing")


class Group:
    def __init__(self, name, argument, start, open_brace, parent):
        self.name = name
        self.argument = argument
        self.start = start          # first character of the header
        self.open_brace = open_brace
        self.end = None             # one past the closing brace
        self.parent = parent


def parse(text):
    """Groups of a Liberty text, with the spans of their whole text."""
    groups = []
    stack = []
    statement_start = 0
    i = 0
    length = len(text)
    while i < length:
        c = text[i]
        if text.startswith("/*", i):
            close = text.find("*/", i + 2)
            if close < 0:
                raise ValueError("unterminated comment at offset %d" % i)
            i = close + 2
            continue
        if c == '"':
            close = i + 1
            while close < length and text[close] != '"':
                close += 2 if text[close] == "\\" else 1
            if close >= length:
                raise ValueError("unterminated string at offset %d" % i)
            i = close + 1
            continue
        if c == "{":
            header_start = statement_start
            comment_end = text.rfind("*/", statement_start, i)
            if comment_end >= 0:
                header_start = comment_end + 2
            header = text[header_start:i]
            match = re.match(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)\s*$", header, re.S)
            if not match:
                raise ValueError("unreadable group header %r" % header.strip())
            lead = len(header) - len(header.lstrip())
            group = Group(match.group(1), match.group(2).strip(), header_start + lead, i,
                          stack[-1] if stack else None)
            groups.append(group)
            stack.append(group)
            statement_start = i + 1
        elif c == "}":
            if not stack:
                raise ValueError("unbalanced '}' at offset %d" % i)
            stack.pop().end = i + 1
            statement_start = i + 1
        elif c == ";":
            statement_start = i + 1
        i += 1
    if stack:
        raise ValueError("group %s(%s) is not closed" % (stack[-1].name, stack[-1].argument))
    return groups


def attribute_spans(text, names):
    """Spans of simple attributes 'name : value;' with their whole line."""
    spans = []
    for match in re.finditer(r"(?m)^[ \t]*(%s)[ \t]*:[^;{}]*;[ \t]*\n?" % "|".join(names), text):
        spans.append((match.start(), match.end()))
    return spans


def normalised(text):
    return re.sub(r"\s+", " ", text).strip()


def timing_texts(text):
    return [normalised(text[g.start:g.end]) for g in parse(text) if g.name == "timing"]


def counts(text):
    groups = parse(text)
    return {name: sum(1 for g in groups if g.name == name) for name in KEPT_GROUPS}


def strip_power(text):
    groups = parse(text)
    outermost = []
    for group in groups:
        if group.name not in POWER_GROUPS:
            continue
        parent = group.parent
        while parent is not None and parent.name not in POWER_GROUPS:
            parent = parent.parent
        if parent is None:
            outermost.append(group)
    spans = []
    for group in outermost:
        start = text.rfind("\n", 0, group.start) + 1
        if text[start:group.start].strip():
            start = group.start
        end = group.end
        line_end = text.find("\n", end)
        if line_end >= 0 and not text[end:line_end].strip():
            end = line_end + 1
        spans.append((start, end))
    attributes = attribute_spans(text, POWER_ATTRIBUTES)
    spans += attributes
    if not spans:
        raise ValueError("no power group or attribute to remove")
    spans.sort()
    for (a_start, a_end), (b_start, _) in zip(spans, spans[1:]):
        if b_start < a_end:
            raise ValueError("power spans overlap at offset %d" % b_start)
    kept = []
    position = 0
    for start, end in spans:
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    templates = [g.argument for g in outermost if g.name == "power_lut_template"]
    return "".join(kept), len(outermost), len(attributes), templates


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sram_view.py PLATFORM_VIEW.lib OUT.lib")
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        text = source.read_text()
        stripped, group_count, attribute_count, templates = strip_power(text)
        if timing_texts(stripped) != timing_texts(text):
            raise ValueError("a timing group would change")
        before, after = counts(text), counts(stripped)
        if before != after:
            raise ValueError("the view's structure would change: %s before, %s after" % (before, after))
        for template in templates:
            if re.search(r"\b%s\b" % re.escape(template), stripped):
                raise ValueError("power template %s is still named in the view" % template)
        if re.search(r"\b(%s)\b" % "|".join(sorted(POWER_GROUPS | POWER_ATTRIBUTES)), stripped):
            raise ValueError("a power group or attribute is left in the view")
    except (OSError, ValueError) as error:
        sys.exit("sram_view.py: %s: %s; nothing written" % (source, error))
    header = ("/* Written by scripts/sram_view.py from %s: its %d power groups and %d power "
              "attributes removed, timing unchanged. Generated at build time; do not edit. */\n"
              % (source.name, group_count, attribute_count))
    result = header + stripped
    if target.exists() and target.read_text() == result:
        print("%s: unchanged" % target)
        return
    target.parent.mkdir(parents=True, exist_ok=True)
    temporary = target.with_suffix(".lib.tmp")
    temporary.write_text(result)
    temporary.replace(target)
    print("%s: written from %s, %d power groups and %d power attributes removed, %d timing groups kept"
          % (target, source, group_count, attribute_count, len(timing_texts(stripped))))


if __name__ == "__main__":
    main()
