"""SRAM contents that survive a core reset."""


class UnwrittenWordError(RuntimeError):
    pass


class Sram:
    """512 words of 32 bits. A word never written since power-up holds None."""

    def __init__(self, name, words=512):
        self.name = name
        self.words = [None] * words

    def write(self, address, data):
        self.words[address] = data & 0xFFFFFFFF

    def read(self, address):
        data = self.words[address]
        if data is None:
            raise UnwrittenWordError('%s word %d read before it was written' % (self.name, address))
        return data


class ChannelMemories:
    """The delay line and the two GCR sum SRAMs of one channel.

    Hand the same object to the Channel built after a reset: the contents
    carry over, as they do in the SRAMs.
    """

    def __init__(self):
        self.delay_line = Sram('delay line')
        self.gcr_even = Sram('GCR even')
        self.gcr_odd = Sram('GCR odd')

    def gcr_word(self, index):
        sram = self.gcr_odd if index & 1 else self.gcr_even
        return sram, index >> 1
