"""One channel partition, sample by sample."""

from collections import defaultdict

from . import registers as reg
from .agc import Agc
from .arith import wrap
from .audio import Audio
from .equalizer import Equalizer
from .gcr import ARMED, CAPTURING, GcrCapture
from .memory import ChannelMemories
from .mixer import Mixer
from .registers import field, signed
from .resampler import Resampler
from .sync import Sync
from .tables import LINE_LENGTH
from .vsb import VsbFilter


class Channel:
    """One atvd_channel with its registers at their reset values.

    dense_taps: the partition's DENSE_TAPS (16 to 72).
    memories: a ChannelMemories from an earlier Channel, to model a core
        reset that keeps the SRAM contents. A new one is made if None.
    trace: record every unit's signals in self.trace (a dict of lists,
        see the model's README).

    Outputs accumulate across feed() calls:
        video: list of (luma, hsync, vsync, field)
        audio: list of (left, right), signed
        events: list of (name, n), name 'gcr_done' or 'sync_lost', n the
            input sample that caused it
    gcr_lock can be set by the caller to model the correlator owning the
    channel's GCR sums.
    """

    def __init__(self, dense_taps=64, memories=None, trace=False):
        if not 16 <= dense_taps <= 72:
            raise ValueError('DENSE_TAPS must be 16 to 72')
        self.dense_taps = dense_taps
        self.memories = memories if memories is not None else ChannelMemories()
        self.gcr_lock = False
        self.video = []
        self.audio = []
        self.events = []
        self.n = 0
        self.m = 0

        self.registers = {address: reset for address, (_, reset) in reg.WRITABLE.items()}
        self.status = 0
        self.mixer = Mixer()
        self.vsb = VsbFilter()
        self.agc = Agc()
        self.sync = Sync()
        self.resampler = Resampler()
        self.equalizer = Equalizer(dense_taps, self.memories.delay_line)
        self.audio_unit = Audio()
        self.gcr = GcrCapture(self.memories)
        self.hedge_delay = [(False, False), (False, False)]
        self.vsync_pending = False

        self.trace = defaultdict(list) if trace else None
        self.audio_unit.trace = self.trace
        for address in reg.WRITABLE:
            self._configure(address)

    # registers

    def write(self, address, data):
        """Register write at channel address 0x000..0xFFF."""
        address &= 0xFFF
        data &= 0xFFFFFFFF
        if address == reg.CH_STATUS:
            self.status &= ~data
        elif reg.EQ_COEF <= address < reg.EQ_COEF + self.dense_taps:
            self.equalizer.coefficients[address - reg.EQ_COEF] = signed(data, 12)
        elif address in reg.WRITABLE:
            mask = reg.WRITABLE[address][0]
            self.registers[address] = data & mask
            self._configure(address)
            if address == reg.AGC_CTRL:
                self.agc.load_gain(field(data, 0, 12))
            elif address == reg.AGC_CLAMP:
                self.agc.load_clamp(signed(data, 16))
            if address == reg.GCR_CTRL and data & reg.GCR_ARM:
                if self.gcr_lock:
                    self.status |= reg.STATUS_ARM_REFUSED
                else:
                    self.gcr.arm()

    def read(self, address):
        """Register read at channel address 0x000..0xFFF."""
        address &= 0xFFF
        if address == reg.CH_ID:
            return 0x41540000 + self.dense_taps
        if address == reg.CH_STATUS:
            return self.status
        if address == reg.CH_STATE:
            sync = self.sync
            return sync.fc | (sync.field << 3) | (sync.line << 4)
        if address == reg.AGC_STATE:
            return (self.agc.gain & 0xFFF) | ((self.agc.clamp & 0xFFFF) << 16)
        if address == reg.LINE_STATE:
            line_loop = self.resampler
            return (line_loop.last_e & 0xFFFF) | (line_loop.last_edge_lc << 16)
        if address == reg.GCR_CTRL:
            return self.registers[address] | (reg.GCR_ARM if self.gcr.busy else 0)
        if address == reg.GCR_STATUS:
            gcr = self.gcr
            return gcr.done | ((gcr.state == ARMED) << 1) | ((gcr.state == CAPTURING) << 2) | (gcr.fi << 4)
        if reg.EQ_COEF <= address < reg.EQ_COEF + self.dense_taps:
            return self.equalizer.coefficients[address - reg.EQ_COEF] & 0xFFF
        if reg.GCR_SUM <= address < reg.GCR_SUM + 1024:
            if self.gcr.busy or self.gcr_lock:
                self.status |= reg.STATUS_READ_REFUSED
                return 0
            sram, word = self.memories.gcr_word(address - reg.GCR_SUM)
            return sram.read(word)
        return self.registers.get(address, 0)

    def _configure(self, address):
        value = self.registers[address]
        if address == reg.CARRIER_FREQ:
            self.mixer.frequency = value
        elif address == reg.CARRIER_LOOP:
            self.mixer.kp = field(value, 0, 5)
            self.mixer.ki = field(value, 8, 5)
            self.mixer.enable = bool(field(value, 16, 1))
        elif address == reg.AGC_CTRL:
            self.agc.gain_register = field(value, 0, 12)
            self.agc.gain_shift = field(value, 16, 4)
            self.agc.clamp_shift = field(value, 20, 4)
            self.agc.enable = bool(field(value, 24, 1))
        elif address == reg.AGC_CLAMP:
            self.agc.clamp_register = signed(value, 16)
        elif address == reg.LINE_LOOP:
            self.resampler.kp = field(value, 0, 4)
            self.resampler.ki = field(value, 8, 4)
            self.resampler.enable = bool(field(value, 16, 1))
        elif address == reg.SOUND_FREQ:
            self.audio_unit.sound_frequency = value
        elif address == reg.PILOT_FREQ:
            self.audio_unit.pilot_frequency = value
        elif address == reg.AUDIO_CTRL:
            self.audio_unit.fm_shift = field(value, 0, 5)
            self.audio_unit.kp = field(value, 8, 5)
            self.audio_unit.ki = field(value, 16, 5)
            self.audio_unit.enable = bool(field(value, 24, 1))
        elif address == reg.GCR_CTRL:
            self.gcr.control = value
        elif address == reg.GCR_LINE:
            self.gcr.line = field(value, 0, 10)
            self.gcr.offset = field(value, 16, 10)
        elif reg.ECHO_DELAY <= address < reg.ECHO_DELAY + 4:
            self.equalizer.echo_delay[address - reg.ECHO_DELAY] = value
        elif reg.ECHO_GAIN <= address < reg.ECHO_GAIN + 4:
            self.equalizer.echo_gain[address - reg.ECHO_GAIN] = signed(value, 12)

    # results

    def gcr_sums(self):
        """The 1,024 GCR sums as 32-bit unsigned values, straight from the SRAMs."""
        sums = []
        for index in range(1024):
            sram, word = self.memories.gcr_word(index)
            sums.append(sram.read(word))
        return sums

    @property
    def gcr_done(self):
        """The gcr_done port: a capture completed and none was armed since."""
        return bool(self.gcr.done)

    @property
    def standard(self):
        return 625 if self.registers[reg.CH_CTRL] & 1 else 525

    # processing

    def feed(self, iq_words):
        """Process input words (bits 11:0 I, bits 23:12 Q) in order."""
        trace = self.trace
        mixer = self.mixer
        vsb = self.vsb
        agc = self.agc
        sync = self.sync
        resampler = self.resampler
        equalizer = self.equalizer
        audio = self.audio_unit
        gcr = self.gcr
        hedge_delay = self.hedge_delay

        for word in iq_words:
            n = self.n
            standard = self.standard
            n_line = LINE_LENGTH[standard]
            i = signed(word, 12)
            q = signed(word >> 12, 12)

            mi, mq = mixer.step(i, q)
            pair = audio.step(mi, mq)
            if pair is not None:
                self.audio.append(pair)
                if trace is not None:
                    trace['left'].append(pair[0])
                    trace['right'].append(pair[1])

            v = vsb.step(mi, mq, standard)
            y = agc.step(v, *hedge_delay[0])
            hedge, hfrac, sync_lost, vsync = sync.step(y, n_line)
            hedge_delay[0] = hedge_delay[1]
            hedge_delay[1] = (hedge, sync.vhold == 0)
            if sync_lost:
                agc.sync_missing = True
                self.status |= reg.STATUS_SYNC_LOST
                self.events.append(('sync_lost', n))

            if trace is not None:
                trace['iq'].append(word & 0xFFFFFF)
                trace['mi'].append(mi)
                trace['mq'].append(mq)
                trace['carrier_integ'].append(mixer.integ)
                trace['carrier_corr'].append(mixer.corr)
                trace['v'].append(v)
                trace['y'].append(y)
                trace['gain'].append(agc.gain)
                trace['clamp'].append(agc.clamp)
                trace['hedge'].append(int(hedge))
                trace['hfrac'].append(hfrac)
                trace['sync_lost'].append(int(sync_lost))
                trace['vsync'].append(int(vsync))
                trace['field'].append(sync.field)
                trace['fc'].append(sync.fc)
                trace['line'].append(sync.line)
                trace['mu'].append(resampler.mu)

            if vsync:
                self.vsync_pending = True
            outputs = resampler.step(n, y, hedge, hfrac, n_line)
            if trace is not None:
                trace['step'].append(resampler.step_size)
                trace['line_integ'].append(resampler.integ)
                if hedge and resampler.enable:
                    trace['edge_n'].append(n)
                    trace['e'].append(resampler.last_e)
                    trace['edge_lc'].append(resampler.last_edge_lc)

            for r, lc, t in outputs:
                output_vsync = self.vsync_pending
                self.vsync_pending = False
                luma = equalizer.step(r)
                self.video.append((luma, int(lc == 0), int(output_vsync), sync.field))
                if gcr.step(r, lc, output_vsync, sync.fc, sync.line):
                    self.events.append(('gcr_done', n))
                if trace is not None:
                    trace['r'].append(r)
                    trace['lc'].append(lc)
                    trace['t'].append(t)
                    trace['out_n'].append(n)
                    trace['out_vsync'].append(int(output_vsync))
                    trace['out_field'].append(sync.field)
                    trace['out_fc'].append(sync.fc)
                    trace['out_line'].append(sync.line)
                    trace['luma'].append(luma)
                self.m += 1

            self.n = n + 1
