# =============================================================================
# slotformat.py : slot formats for normal cyclic prefix
# =============================================================================

# 3GPP TS 38.213 (NR Physical layer procedures for control), section 11.1.1,
# Table 11.1.1-1, formats 0 to 55, symbols 0 to 13 left to right
FORMATS = [
    "DDDDDDDDDDDDDD",  #  0
    "UUUUUUUUUUUUUU",  #  1
    "FFFFFFFFFFFFFF",  #  2
    "DDDDDDDDDDDDDF",  #  3
    "DDDDDDDDDDDDFF",  #  4
    "DDDDDDDDDDDFFF",  #  5
    "DDDDDDDDDDFFFF",  #  6
    "DDDDDDDDDFFFFF",  #  7
    "FFFFFFFFFFFFFU",  #  8
    "FFFFFFFFFFFFUU",  #  9
    "FUUUUUUUUUUUUU",  # 10
    "FFUUUUUUUUUUUU",  # 11
    "FFFUUUUUUUUUUU",  # 12
    "FFFFUUUUUUUUUU",  # 13
    "FFFFFUUUUUUUUU",  # 14
    "FFFFFFUUUUUUUU",  # 15
    "DFFFFFFFFFFFFF",  # 16
    "DDFFFFFFFFFFFF",  # 17
    "DDDFFFFFFFFFFF",  # 18
    "DFFFFFFFFFFFFU",  # 19
    "DDFFFFFFFFFFFU",  # 20
    "DDDFFFFFFFFFFU",  # 21
    "DFFFFFFFFFFFUU",  # 22
    "DDFFFFFFFFFFUU",  # 23
    "DDDFFFFFFFFFUU",  # 24
    "DFFFFFFFFFFUUU",  # 25
    "DDFFFFFFFFFUUU",  # 26
    "DDDFFFFFFFFUUU",  # 27
    "DDDDDDDDDDDDFU",  # 28
    "DDDDDDDDDDDFFU",  # 29
    "DDDDDDDDDDFFFU",  # 30
    "DDDDDDDDDDDFUU",  # 31
    "DDDDDDDDDDFFUU",  # 32
    "DDDDDDDDDFFFUU",  # 33
    "DFUUUUUUUUUUUU",  # 34
    "DDFUUUUUUUUUUU",  # 35
    "DDDFUUUUUUUUUU",  # 36
    "DFFUUUUUUUUUUU",  # 37
    "DDFFUUUUUUUUUU",  # 38
    "DDDFFUUUUUUUUU",  # 39
    "DFFFUUUUUUUUUU",  # 40
    "DDFFFUUUUUUUUU",  # 41
    "DDDFFFUUUUUUUU",  # 42
    "DDDDDDDDDFFFFU",  # 43
    "DDDDDDFFFFFFUU",  # 44
    "DDDDDDFFUUUUUU",  # 45
    "DDDDDFUDDDDDFU",  # 46
    "DDFUUUUDDFUUUU",  # 47
    "DFUUUUUDFUUUUU",  # 48
    "DDDDFFUDDDDFFU",  # 49
    "DDFFUUUDDFFUUU",  # 50
    "DFFUUUUDFFUUUU",  # 51
    "DFFFFFUDFFFFFU",  # 52
    "DDFFFFUDDFFFFU",  # 53
    "FFFFFFFDDDDDDD",  # 54
    "DDFFFUUUDDDDDD",  # 55
]

SYMBOL_CODE  = {"D": 0b01, "U": 0b10, "F": 0b11}
FORMAT_COUNT = len(FORMATS)
SYMBOL_MASK  = (1 << 28) - 1


def symbols(index):
    """28-bit symbol field of a map word, symbol s in bits 2s+1:2s."""
    value = 0
    for s, letter in enumerate(FORMATS[index]):
        value |= SYMBOL_CODE[letter] << (2 * s)
    return value
