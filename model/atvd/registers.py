"""Channel register addresses, write masks and reset values."""

CH_ID = 0x000
CH_CTRL = 0x001
CH_STATUS = 0x002
CH_STATE = 0x003
CARRIER_FREQ = 0x004
CARRIER_LOOP = 0x005
AGC_CTRL = 0x006
AGC_CLAMP = 0x007
AGC_STATE = 0x008
LINE_LOOP = 0x009
LINE_STATE = 0x00A
SOUND_FREQ = 0x00B
PILOT_FREQ = 0x00C
AUDIO_CTRL = 0x00D
GCR_CTRL = 0x010
GCR_LINE = 0x011
GCR_STATUS = 0x012
ECHO_DELAY = 0x018
ECHO_GAIN = 0x01C
EQ_COEF = 0x100
GCR_SUM = 0x400

# read-write registers: address -> (mask, reset)
WRITABLE = {
    CH_CTRL: (0x00000001, 0),
    CARRIER_FREQ: (0xFFFFFFFF, 0),
    CARRIER_LOOP: (0x00011F1F, 0x0000060E),
    AGC_CTRL: (0x01FF0FFF, 0x00230400),
    AGC_CLAMP: (0x0000FFFF, 0x000003C0),
    LINE_LOOP: (0x00010F0F, 0x00010602),
    SOUND_FREQ: (0xFFFFFFFF, 0),
    PILOT_FREQ: (0xFFFFFFFF, 0),
    AUDIO_CTRL: (0x011F1F1F, 0x00050E00),
    GCR_CTRL: (0x0007FF07, 0),
    GCR_LINE: (0x03FF03FF, 0),
}
for _j in range(4):
    WRITABLE[ECHO_DELAY + _j] = (0x7FF, 1535)
    WRITABLE[ECHO_GAIN + _j] = (0xFFF, 0)

GCR_ARM = 1 << 31

# CH_STATUS bits
STATUS_OVERFLOW = 1 << 0
STATUS_SYNC_LOST = 1 << 1
STATUS_ARM_REFUSED = 1 << 2
STATUS_READ_REFUSED = 1 << 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)
