# ============================================================================
# brc_decoder.py        Output beat parser and Rice decoder
# ============================================================================

from dataclasses import dataclass, field

from brc_model import HEADER_MARKER, RICE_ESCAPE_Q, SLICE_COEFS, rice_level


class DecodeError(Exception):
    pass


@dataclass
class DecodedSlice:
    lane: int
    drop: bool
    window: int
    slice_index: int
    scale: int
    count: int
    beats: int
    code_bits: int = 0
    truncated: bool = False
    levels: list = field(default_factory=list)


class BitReader:
    def __init__(self, words):
        self.value = 0
        for word in words:
            self.value = (self.value << 64) | word
        self.length = 64 * len(words)
        self.position = 0

    def remaining(self):
        return self.length - self.position

    def read(self, bits):
        if bits > self.remaining():
            raise EOFError
        self.position += bits
        return (self.value >> (self.length - self.position)) & ((1 << bits) - 1)


def split_beats(beats):
    """(last, 128-bit data) beats -> slices as lists of 64-bit words."""
    slices = []
    words = []
    for last, data in beats:
        words += [data >> 64, data & (2 ** 64 - 1)]
        if last:
            slices.append(words)
            words = []
    if words:
        raise DecodeError("stream ends inside a slice")
    return slices


def decode_codes(reader, count=SLICE_COEFS):
    levels = []
    k = 0
    for _ in range(count):
        quotient = 0
        while quotient < RICE_ESCAPE_Q and reader.read(1):
            quotient += 1
        if quotient == RICE_ESCAPE_Q:
            m = reader.read(16)
        else:
            m = (quotient << k) | reader.read(k)
        levels.append(rice_level(m))
        k = (k + m.bit_length()) >> 1
    return levels


def decode_slice(words):
    header = words[0]
    if header >> 56 != HEADER_MARKER:
        raise DecodeError(f"bad marker in header {header:016x}")
    if (header >> 16) & 0xFFF:
        raise DecodeError(f"reserved header bits set in {header:016x}")
    decoded = DecodedSlice(lane=(header >> 54) & 3, drop=bool((header >> 53) & 1),
                           window=(header >> 41) & 0xFFF, slice_index=(header >> 36) & 31,
                           scale=(header >> 28) & 0xFF, count=header & 0xFFFF,
                           beats=len(words) // 2)

    # Header-only slice
    if decoded.drop:
        if len(words) != 2 or words[1]:
            raise DecodeError("drop slice is not one header beat")
        return decoded
    if decoded.count:
        raise DecodeError("count field set in a coded slice")

    # Codes, then zero padding to the end of the slice
    reader = BitReader(words[1:])
    try:
        decoded.levels = decode_codes(reader)
    except EOFError:
        decoded.truncated = True
        return decoded
    decoded.code_bits = reader.position
    padding = reader.remaining()
    if padding >= 128 or reader.read(padding):
        raise DecodeError("padding is not zero fill to the next beat")
    return decoded


def decode_stream(beats):
    return [decode_slice(words) for words in split_beats(beats)]
