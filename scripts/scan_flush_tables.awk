# ======================================================================
# scan_flush_tables.awk    Chain reports to scan flush testbench tables
# ======================================================================

# Set on the command line: width, chains and elements once, then prefix
# and offset ahead of each report. A chain is indexed by its scan_in bit,
# so a lane's chain j appears at the top as bit offset + j.

BEGIN {
  n = 0
  max_length = 0
}

function error(message) {
  print "SCAN FLUSH FAIL: " FILENAME ":" FNR ": " message > "/dev/stderr"
  failed = 1
  exit 1
}

function port_bit(name, port,    text) {
  text = name
  if (text !~ "^" port "\\[[0-9]+\\]$")
    error("expected a " port " bit, read " name)
  gsub(/[^0-9]/, "", text)
  return text + offset
}

# ----------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------

FNR == 1 {
  delete port
  delete count
  delete flops
  delete latches
}

/^#/ || NF == 0 {
  next
}

# Older reports escape brackets in names, so backslashes are dropped
{
  gsub(/\\/, "", $4)
}

$3 == "scan_in" {
  if ($2 != 0)
    error("scan_in at position " $2)
  port[$1] = port_bit($4, "scan_in")
  if (port[$1] >= width)
    error("scan_in bit beyond the scan ports")
  if (port[$1] in length_of)
    error("scan_in[" port[$1] "] feeds two chains")
  count[$1]   = 0
  flops[$1]   = 0
  latches[$1] = 0
  next
}

!($1 in port) {
  error("chain " $1 " has no scan_in record")
}

$3 == "scan_out" {
  if (port_bit($4, "scan_out") != port[$1])
    error("chain " $1 " runs from scan_in[" port[$1] "] to " $4)
  if ($2 != count[$1] + 1)
    error("scan_out at position " $2 " after " count[$1] " elements")
  next
}

$2 == "total" {
  c = $1
  if ($3 != count[c] || $4 != flops[c] || $5 != latches[c])
    error("chain " c " totals " $3 " " $4 " " $5 " against " count[c] " " flops[c] " " latches[c] " read")
  p = port[c]
  length_of[p]   = $4
  inverts_of[p]  = $6 % 2
  elements_of[p] = $3
  name_of[p]     = (prefix == "" ? "" : substr(prefix, 1, length(prefix) - 1) " ") "chain " c
  if ($4 > max_length)
    max_length = $4
  next
}

{
  c = $1
  if ($2 != count[c] + 1)
    error("position " $2 " after " count[c])
  count[c]++
  if ($3 == "flop") {
    flops[c]++
    pin = "QN"
  } else if ($3 == "latch") {
    latches[c]++
    pin = "Q"
  } else
    error("unknown kind " $3)

  sample[n] = sprintf("  element_seen[%d][snapshot] = dut.%s\\%s .%s;", n, prefix, $4, pin)
  load[n]   = sprintf("  set_element(%d, %d, %d, %d, %d, \"%s%s\");", n, port[c], $2, flops[c],
                      flops[c] % 2, prefix, $4)
  n++
}

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

function write_table(type, name, table, fallback,    p) {
  printf "\nfunction automatic %s %s(int chain);\n  case (chain)\n", type, name > chains
  for (p = 0; p < width; p++)
    if (p in table)
      printf "    %d: return %s;\n", p, table[p] > chains
  printf "    default: return %s;\n  endcase\nendfunction\n", fallback > chains
}

END {
  if (failed)
    exit 1
  if (n == 0) {
    print "SCAN FLUSH FAIL: the reports list no elements" > "/dev/stderr"
    exit 1
  }

  for (p in name_of)
    quoted_name[p] = "\"" name_of[p] "\""
  print "localparam int NUM_CHAINS = " width ";" > chains
  print "localparam int MAX_LENGTH = " max_length ";" > chains
  write_table("int",    "chain_length",   length_of,   0)
  write_table("bit",    "chain_inverts",  inverts_of,  0)
  write_table("int",    "chain_elements", elements_of, 0)
  write_table("string", "chain_name",     quoted_name, "\"\"")

  print "localparam int NUM_ELEMENTS = " n ";\n" > elements
  print "int                   element_chain    [NUM_ELEMENTS];" > elements
  print "int                   element_position [NUM_ELEMENTS];" > elements
  print "int                   element_stage    [NUM_ELEMENTS];" > elements
  print "bit                   element_inverts  [NUM_ELEMENTS];" > elements
  print "string                element_name     [NUM_ELEMENTS];" > elements
  print "logic [SNAPSHOTS-1:0] element_seen     [NUM_ELEMENTS];" > elements

  print "\ntask automatic set_element(int e, int chain, int position, int stage, bit inverts, string name);" > elements
  print "  element_chain[e]    = chain;" > elements
  print "  element_position[e] = position;" > elements
  print "  element_stage[e]    = stage;" > elements
  print "  element_inverts[e]  = inverts;" > elements
  print "  element_name[e]     = name;" > elements
  print "endtask\n\ntask automatic load_elements;" > elements
  for (i = 0; i < n; i++)
    print load[i] > elements
  print "endtask\n\ntask automatic sample_elements(int snapshot);" > elements
  for (i = 0; i < n; i++)
    print sample[i] > elements
  print "endtask" > elements
}
