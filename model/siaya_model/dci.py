# =============================================================================
# dci.py : DCI format 2_0 field extraction
# =============================================================================

def field(payload, position, width):
    value = 0
    for i in range(position, position + width):
        bit = payload[i] if i < len(payload) else 0
        value = (value << 1) | bit
    return value


def place(payload, position, width, value):
    for j in range(width):
        i = position + j
        if i < len(payload):
            payload[i] = (value >> (width - 1 - j)) & 1


def format_2_0(payload, config):
    """Return (sfi, available, cot); a field that is absent reads None."""
    sfi = field(payload, config.sfi_pos, config.sfi_width) if config.sfi_width else None
    cot = field(payload, config.cot_pos, config.cot_width) if config.cot_width else None
    available = None
    if config.rb_present:
        available = [field(payload, config.rb_pos + b, 1) for b in range(config.num_subbands)]
    return sfi, available, cot
