"""Ghost-cancel-reference capture into the two sum SRAMs."""

IDLE = 0
ARMED = 1
CAPTURING = 2
DONE = 3


class GcrCapture:

    def __init__(self, memories):
        self.memories = memories
        self.state = IDLE
        self.done = 0
        self.fi = 0
        self.count = 0
        self.control = 0
        self.line = 0
        self.offset = 0

    def arm(self):
        self.state = ARMED
        self.done = 0

    @property
    def busy(self):
        return self.state in (ARMED, CAPTURING)

    def step(self, r, lc, vsync, fc, line):
        """Returns True when this output completes the capture."""
        control = self.control
        if self.state == CAPTURING and vsync:
            # a field whose 1,024 sums did not all come starts the capture again
            if self.count == 1024:
                self.fi = (self.fi + 1) & 7
            else:
                self.state = ARMED
            self.count = 0
        if self.state == ARMED and vsync and fc == (control >> 16) & 7:
            self.state = CAPTURING
            self.fi = 0
            self.count = 0

        if self.state != CAPTURING or line != self.line:
            return False
        index = lc - self.offset
        if index != self.count or index >= 1024:
            return False
        self.count += 1

        value = -r if (control >> (8 + self.fi)) & 1 else r
        sram, address = self.memories.gcr_word(index)
        if self.fi == 0:
            sram.write(address, value)
        else:
            sram.write(address, sram.read(address) + value)

        if index == 1023 and self.fi == (control & 7):
            self.state = DONE
            self.done = 1
            return True
        return False
