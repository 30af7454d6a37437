# ============================================================================
# words.py  Lane word check bits and frame decode
# ============================================================================

PAYLOAD_MASK = 0x3FFF
LOW_GROUP = 0x007F
HIGH_GROUP = 0x3F80


def parity(value):
    return bin(value).count("1") & 1


def encode(payload, frame):
    payload &= PAYLOAD_MASK
    check_high = ((frame >> 1) & 1) ^ parity(payload & LOW_GROUP)
    check_low = (frame & 1) ^ parity(payload & HIGH_GROUP)
    return (check_high << 15) | (check_low << 14) | payload


def decode_frame(word):
    high = ((word >> 15) & 1) ^ parity(word & LOW_GROUP)
    low = ((word >> 14) & 1) ^ parity(word & HIGH_GROUP)
    return (high << 1) | low


def payload(word):
    return word & PAYLOAD_MASK
