# ============================================================================
# frame.py : frame format, CRC-16 and DBPSK symbols
# ============================================================================
SYNC_WORD = 0x1ACF
SAMPLES_PER_SYMBOL = 128
MIN_LENGTH = 1
MAX_LENGTH = 16


def crc16(data, value=0xFFFF):
    for byte in data:
        value ^= byte << 8
        for _ in range(8):
            if value & 0x8000:
                value = ((value << 1) ^ 0x1021) & 0xFFFF
            else:
                value = (value << 1) & 0xFFFF
    return value


def to_bits(value, width):
    return [(value >> (width - 1 - n)) & 1 for n in range(width)]


def from_bits(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def frame_bits(payload):
    length = len(payload)
    assert MIN_LENGTH <= length <= MAX_LENGTH
    body = bytes([length]) + bytes(payload)
    bits = to_bits(SYNC_WORD, 16)
    for byte in body:
        bits += to_bits(byte, 8)
    return bits + to_bits(crc16(body), 16)


def symbol_states(bits):
    """Carrier flip state of every symbol, the reference symbol first."""
    states = [0]
    for bit in bits:
        states.append(states[-1] ^ bit)
    return states


def bit_count(length):
    return 40 + 8 * length


def parse_bits(bits, position):
    """Frame (length, payload, crc) whose sync word starts at position, or None."""
    if bits[position:position + 16] != SYNC_WORD_BITS:
        return None
    if len(bits) < position + 24:
        return None
    length = from_bits(bits[position + 16:position + 24])
    if not MIN_LENGTH <= length <= MAX_LENGTH:
        return None
    end = position + bit_count(length)
    if len(bits) < end:
        return None
    body = bytes(from_bits(bits[position + 16 + 8 * n:position + 24 + 8 * n]) for n in range(length + 1))
    crc = from_bits(bits[end - 16:end])
    if crc16(body) != crc:
        return None
    return length, bytes(body[1:]), crc


SYNC_WORD_BITS = to_bits(SYNC_WORD, 16)
