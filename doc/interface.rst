MAPOCHO-ATVD interface
======================

MAPOCHO-ATVD takes four complex baseband streams from the channelizer and
returns, for each channel, equalized composite video with its sync flags and
stereo audio at 48 kHz. Firmware reaches every setting and result through one
register port on its own clock. This document gives what is seen at the ports
and in the registers of the top level (``mapocho_atvd``) and of the channel
partition (``atvd_channel``). The processing itself is defined in the MAPOCHO-ATVD design plan, section
"Processing definition".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk_core``
     - processing clock, 130 MHz by the specification (the block is built and signed off at 140 MHz); every stream port is sampled or driven on its rising edge
   * - ``rst_core_n``
     - active-low reset of the ``clk_core`` domain, asserted asynchronously
   * - ``clk_reg``
     - 25 MHz register-port clock, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - active-low reset of the ``clk_reg`` domain, asserted asynchronously

The SRAMs inside the block are clocked on the falling edge of ``clk_core``,
so the chip's clock must keep each phase of ``clk_core`` at the block's pin
at least 45% of the period: 3.461 ns at 130 MHz, 3.214 ns at 140 MHz, and
9.0 ns of the 20 ns tester clock in scan test, where both clock pins carry
that clock. The block's timing allows for a phase that short and no
shorter.

Each reset is released inside the block through a synchronizer. Counting the
first rising ``clk_core`` edge at or after the rise of ``rst_core_n`` as edge
1, the core leaves reset so that a stream sample whose valid is sampled high at
edge 4 or later is accepted. Earlier samples are ignored. For ``clk_reg`` the
same counting makes edge 4 the first at which a request is sampled, and the
first transfer after the reset is acknowledged one ``clk_reg`` cycle later
than later ones.

Minimum reset lengths are 16 ``clk_core`` cycles for ``rst_core_n`` and 4
``clk_reg`` cycles for ``rst_reg_n``. These cover the synchronizers and every
pipeline that a reset must clear. The handshake between the two domains needs
no extra length, because each side waits for the other's level to fall before
it starts a new transfer (see "Resets during a register transfer").

A reset of one domain leaves the other domain running. A ``clk_core`` reset
clears all processing state, the channel and top registers and the correlator.
It does not clear the SRAM contents, and it does not clear the core-side
register read-data holding register. A ``clk_reg`` reset clears only the
register port's handshake state.

Streams
-------

Every stream is valid-only: a word is transferred in each ``clk_core`` cycle
in which its valid is high, and there is no back-pressure.

.. list-table:: Top-level stream ports (``c`` = 0 to 3)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``iq<c>_data``
     - in
     - 24
     - bits 11:0 in-phase (I), bits 23:12 quadrature (Q), two's complement
   * - ``iq<c>_valid``
     - in
     - 1
     - sample present; at most one every four cycles per channel
   * - ``vid<c>_luma``
     - out
     - 10
     - equalized composite video code (sync tip 16, blanking 240, white 800)
   * - ``vid<c>_hsync``
     - out
     - 1
     - this sample is sample 0 of its line
   * - ``vid<c>_vsync``
     - out
     - 1
     - first sample after a vertical sync was detected
   * - ``vid<c>_field``
     - out
     - 1
     - field of this sample (0 first field, 1 second field)
   * - ``vid<c>_valid``
     - out
     - 1
     - video word present; at most one every four cycles
   * - ``aud<c>_left``, ``aud<c>_right``
     - out
     - 16, 16
     - left and right audio samples, two's complement
   * - ``aud<c>_valid``
     - out
     - 1
     - audio pair present, 48,000 times a second on average at 27 MS/s input

The channelizer sends 27 MS/s on average (4.81 cycles per sample). The block
also sustains a sample every four cycles on every channel at once for lines of
nominal length or longer, once the line loop has locked. Lines up to 5%
shorter than nominal are sustained at the 27 MS/s average pacing (see the
design plan, "Resampler input FIFO"). While the line loop acquires, or while
noise moves it, the resampler can write more outputs than it takes samples.
At a sample every four cycles that backlog cannot drain, and beyond 16
samples the FIFO drops a sample and reports the overflow.

The video flags travel with the luma word in the same cycle. The luma word and
the flags ``vid<c>_hsync``, ``vid<c>_vsync`` and ``vid<c>_field`` are defined
only in a cycle in which ``vid<c>_valid`` is high. In every other cycle they
can hold any value, and after reset they stay unknown in simulation until the
first video word, because the top reloads them from partition registers that
have no reset. A receiver must therefore sample them only with the valid, and
the same holds for ``aud<c>_left`` and ``aud<c>_right`` with ``aud<c>_valid``.
The valids themselves are reset and defined in every cycle. Audio is derived
from the input sample count alone, so its timing and values do not depend on
the line rate.

The sync unit counts lines from the broad pulses and their serrations.
Strong echoes in the vertical interval can fill the serrations so that they no
longer cross the slicer level (in 625, -10 dB at 230 samples together with
-12 dB at 400 samples does), and the unit then reports ``sync_lost`` and may
slip its line count until the next field.

Latency from input to output is not specified and may differ between
channels. Outputs come in the order of the samples that cause them.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - request level
   * - ``reg_we``
     - in
     - 1
     - 1 write, 0 read; stable while ``reg_req`` is high
   * - ``reg_addr``
     - in
     - 16
     - word address; stable while ``reg_req`` is high
   * - ``reg_wdata``
     - in
     - 32
     - write data; stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - 1
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high after a read
   * - ``reg_irq``
     - out
     - 1
     - interrupt, high while any unmasked bit of ``IRQ_STATUS`` is set

All register-port signals are sampled and driven on the rising edge of
``clk_reg``. A transfer is a four-phase handshake:

#. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``.
#. The block performs the access in ``clk_core`` and raises ``reg_ack``. For a read, ``reg_rdata`` holds the value while ``reg_ack`` is high.
#. The host lowers ``reg_req``.
#. The block lowers ``reg_ack``. The host raises ``reg_req`` again only after it has seen ``reg_ack`` low.

A write is applied in the core before ``reg_ack`` rises. A read samples the
register in the core before ``reg_ack`` rises. A transfer takes about 10
``clk_reg`` cycles from request to acknowledge, and longer for SRAM windows of a
channel.

Resets during a register transfer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The register port holds the request's address, write data and direction in
``clk_reg`` registers that are loaded only when a new request starts and are
not reset. The core samples them only after it has seen the request, so a write
is applied whole or not at all.

The phases of a transfer are: (A) the request has not yet reached the core,
(B) the core is performing the access, (C) the core has acknowledged and the
acknowledge has not reached ``clk_reg``, (D) ``reg_ack`` is high, (E) the host
has lowered ``reg_req`` and ``reg_ack`` has not yet fallen.

.. list-table:: Outcome of a reset that starts in each phase
   :header-rows: 1

   * - Phase
     - ``rst_reg_n`` alone
     - ``rst_core_n`` alone
   * - A
     - no access; ``reg_ack`` stays low; the transfer is lost
     - the request waits and is performed after the core leaves reset
   * - B
     - the core completes the access (a write is applied once); ``reg_ack`` stays low
     - the access is abandoned and performed again after the core leaves reset, on the registers' reset values
   * - C
     - as B
     - either the transfer completes with the value read before the reset, or the access is performed again after the core leaves reset
   * - D
     - ``reg_ack`` falls with the reset; the access has been done
     - the transfer completes normally
   * - E
     - ``reg_ack`` falls with the reset
     - the transfer completes normally

With both resets together the transfer is lost and no access is performed
after the resets end, unless the core had already performed it. After
``rst_reg_n`` ends, the port accepts a new request only once the core's
acknowledge of any earlier transfer has fallen, which takes at most 4
``clk_reg`` cycles. The host sees this as a longer wait for ``reg_ack``.

While ``rst_core_n`` is low a request is held without acknowledge. While
``rst_reg_n`` is low the port accepts nothing and ``reg_ack`` and ``reg_irq``
are low.

Address map
-----------

Addresses are word addresses. An address that the map does not name reads as
0 and ignores writes. Fields not named in a register read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Block
   * - 0x0000 to 0x00FF
     - top registers
   * - 0x0100 to 0x011F
     - correlator reference, 32 words
   * - 0x0120 to 0x012F
     - peak table
   * - 0x0800 to 0x0BFF
     - correlation profile window, one word a lag
   * - 0x1000 + 0x1000 c + a
     - channel c (0 to 3), channel register a (0x000 to 0xFFF)

Top registers
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``TOP_ID``
     - RO
     - 0x4D410001
     - identification
   * - 0x0001
     - ``IRQ_STATUS``
     - R/W1C
     - 0
     - bit 4c channel c GCR capture done, bit 4c+1 channel c FIFO overflow, bit 4c+2 channel c sync lost, bit 16 correlator done, bit 17 correlator start refused
   * - 0x0002
     - ``IRQ_MASK``
     - RW
     - 0
     - 1 enables the ``IRQ_STATUS`` bit of the same position; bits at positions that ``IRQ_STATUS`` does not name read as 0
   * - 0x0003
     - ``CORR_CTRL``
     - RW
     - 0
     - bits 1:0 channel; bit 8 start (write 1 starts a run, reads 0)
   * - 0x0004
     - ``CORR_STATUS``
     - RO
     - 0
     - bit 0 busy, bit 1 done, bit 2 start refused, bit 3 window read while busy, bit 4 reference write while busy
   * - 0x0005
     - ``CORR_CYCLES``
     - RO
     - 0
     - ``clk_core`` cycles from the accepted start to done of the last run
   * - 0x0006
     - ``PEAK_GUARD``
     - RW
     - 0
     - bits 9:0 guard distance in lags around the strongest peak; 8 or more keeps the main peak's side lobes out of the table
   * - 0x0007
     - ``PEAK_COUNT``
     - RO
     - 0
     - bits 3:0 number of valid peak table entries (0 to 8)
   * - 0x0100 + w
     - ``CORR_REF[w]``
     - RW
     - 0
     - reference bits 32w to 32w+31; bit b holds c(32w+b), 0 for +1 and 1 for -1
   * - 0x0120 + i
     - ``PEAK_LAG[i]``
     - RO
     - 0
     - bits 9:0 lag of peak i (0 strongest)
   * - 0x0128 + i
     - ``PEAK_VAL[i]``
     - RO
     - 0
     - R at that lag, two's complement
   * - 0x0800 + m
     - ``PROFILE[m]``
     - RO
     - SRAM
     - R(m), two's complement

``CORR_STATUS`` bits 2 to 4 are cleared when a run starts, bit 1 when a run
starts or is refused. A write of ``CORR_CTRL`` while the correlator is busy
is ignored as a whole, so the register keeps the channel being correlated.

Channel registers
^^^^^^^^^^^^^^^^^

Address a within the channel's window. ``DENSE_TAPS`` is the partition's
equalizer size (see the design plan, "Equalizer").

.. list-table::
   :header-rows: 1

   * - a
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CH_ID``
     - RO
     - 0x41540000 + ``DENSE_TAPS``
     - identification and equalizer size
   * - 0x001
     - ``CH_CTRL``
     - RW
     - 0
     - bit 0 standard (0: 525 lines, 1,716 samples a line; 1: 625 lines, 1,728 samples)
   * - 0x002
     - ``CH_STATUS``
     - R/W1C
     - 0
     - bit 0 FIFO overflow, bit 1 sync lost, bit 2 GCR arm refused, bit 3 GCR window read refused
   * - 0x003
     - ``CH_STATE``
     - RO
     - 0
     - bits 2:0 field counter, bit 3 field, bits 13:4 line in field
   * - 0x004
     - ``CARRIER_FREQ``
     - RW
     - 0
     - picture-carrier NCO increment, turns per sample x 2^32
   * - 0x005
     - ``CARRIER_LOOP``
     - RW
     - 0x0000060E
     - bits 4:0 proportional shift kp, bits 12:8 integral shift ki, bit 16 loop enable
   * - 0x006
     - ``AGC_CTRL``
     - RW
     - 0x00230400
     - bits 11:0 gain (1.0 = 1024), bits 19:16 gain shift, bits 23:20 clamp shift, bit 24 loop enable. A write loads the gain, and every field takes effect between the same two samples (see "AGC control")
   * - 0x007
     - ``AGC_CLAMP``
     - RW
     - 0x000003C0
     - bits 15:0 clamp, two's complement. A write loads the clamp between two samples, as for ``AGC_CTRL``
   * - 0x008
     - ``AGC_STATE``
     - RO
     - 0x03C00400
     - bits 11:0 current gain, bits 31:16 current clamp
   * - 0x009
     - ``LINE_LOOP``
     - RW
     - 0x00010602
     - bits 3:0 phase shift kp, bits 11:8 frequency shift ki, bit 16 loop enable
   * - 0x00A
     - ``LINE_STATE``
     - RO
     - 0
     - bits 15:0 last line phase error e (low 16 bits), bits 26:16 the line counter lc with which e is formed; both fields change only at an edge seen with the loop enabled
   * - 0x00B
     - ``SOUND_FREQ``
     - RW
     - 0
     - sound-carrier NCO increment, turns per sample x 2^32
   * - 0x00C
     - ``PILOT_FREQ``
     - RW
     - 0
     - pilot NCO increment, turns per audio-rate sample x 2^32
   * - 0x00D
     - ``AUDIO_CTRL``
     - RW
     - 0x00050E00
     - bits 4:0 FM shift, bits 12:8 pilot kp, bits 20:16 pilot ki, bit 24 pilot loop enable
   * - 0x010
     - ``GCR_CTRL``
     - RW
     - 0
     - bits 2:0 fields less one, bits 15:8 add/subtract pattern, bits 18:16 start field, bit 31 arm (write 1 arms; reads 1 while armed or capturing)
   * - 0x011
     - ``GCR_LINE``
     - RW
     - 0
     - bits 9:0 line in field, bits 25:16 first sample in the line (at most N - 1,039)
   * - 0x012
     - ``GCR_STATUS``
     - RO
     - 0
     - bit 0 done, bit 1 armed, bit 2 capturing, bits 6:4 field index
   * - 0x018 + j
     - ``ECHO_DELAY[j]``
     - RW
     - 1535
     - bits 10:0 delay of long-echo tap j (0 to 3) in samples; values below 8 act as 8 and above 1535 as 1535
   * - 0x01C + j
     - ``ECHO_GAIN[j]``
     - RW
     - 0
     - bits 11:0 gain of long-echo tap j, two's complement, 1.0 = 1024
   * - 0x100 + k
     - ``EQ_COEF[k]``
     - RW
     - 1024 for k = 0, else 0
     - bits 11:0 dense tap k (0 to ``DENSE_TAPS``-1), two's complement, 1.0 = 1024
   * - 0x400 + i
     - ``GCR_SUM[i]``
     - RO
     - SRAM
     - capture sum of sample i (0 to 1,023), two's complement

Read-only fields ignore writes. ``CH_STATUS`` bits are set by their event and
cleared by writing 1. ``EQ_COEF[k]`` for k at or above ``DENSE_TAPS`` reads 0
and ignores writes.

An armed capture starts at the vertical sync whose field count equals the
start field and sums the window of ``GCR_LINE`` in that field and the next
ones. Each field must give all 1,024 sums in order. A field that does not,
because the line loop jumped inside the window or the sync unit took a noise
dip late in the line for the next edge, sends the capture back to armed at
its vertical sync, and it starts again at the next start field, 8 fields
after the one at which it began. Done therefore always means that every sum holds exactly one sample
of each programmed field. On a signal that keeps cutting the line the
capture stays armed, and firmware that waits with a time-out sees it there.

AGC control
^^^^^^^^^^^

The AGC loop resets off. Firmware presets the gain and clamp for the
expected sync-tip level and then turns the loop on:

#. Write ``AGC_CLAMP`` with the preset clamp in bits 15:0 (3,648 for a sync
   tip of 1,200 input codes).
#. Write ``AGC_CTRL`` with the preset gain in bits 11:0 (3,060 for that tip),
   gain shift 3 in bits 19:16, clamp shift 2 in bits 23:20 and bit 24 set
   (0x01230BF4).

Every field of an ``AGC_CTRL`` write takes effect between the same two input
samples, and so does the clamp of an ``AGC_CLAMP`` write. The line in
progress then gives no correction, and the loop goes on from the written
values one or two lines later (design plan, "AGC and clamp", "Register
writes"). A write of ``AGC_CTRL`` always loads its gain field, so to turn the
loop on or off without moving the gain, firmware reads the gain in use from
``AGC_STATE`` bits 11:0 and writes it back with the new bit 24. A loop update
that falls between the read and the write is lost, which is one line's
correction at most. With no sample in flight a load lands two cycles after
the partition acknowledges the write, so an ``AGC_STATE`` read at the
partition's port in the next cycle still returns the values before it. Reads
through the top's register port come later than that.

Strong echoes make the windows measure a wrong sync depth, and in release
2.2 so does noise. Firmware then holds the loop at values of its own (design
review rows DR-29 and DR-30). While neither case stands, firmware reads
``AGC_STATE`` after each of its measurements below and keeps the gain (bits
11:0) and clamp (bits 31:16) as the last good values. If
a case stands from the start, the preset serves instead. The loop runs only
while neither case stands.

Echoes
""""""

Echoes of about 65 to 230 samples put the delayed sync pulse into the
back-porch window, and beyond about 100 samples the delayed front porch or
picture into the tip window. With an echo of -16 dB the loop would settle
from 10.5% below to 15.5% above the preset for that echo, the upper end being
the gain limit of 4,095 (AGC settling check, ``make model-checks``). Firmware
finds them in the correlator's peak table, whose lags are samples at the
line-locked rate and for these bounds equal input samples.

#. After each correlator run on the channel (``CORR_STATUS`` bit 1), read
   ``PEAK_COUNT`` bits 3:0, and ``PEAK_LAG[i]`` bits 9:0 and ``PEAK_VAL[i]``
   for i from 0 to ``PEAK_COUNT`` - 1. Entry 0 is the main path.
#. An echo stands when an entry i of 1 or more has a delay of 65 to 230
   (``PEAK_LAG[i]`` less ``PEAK_LAG[0]``) and a magnitude ``PEAK_VAL[i]`` of
   at least 1/128 of that of ``PEAK_VAL[0]`` (-42.1 dB).
#. When an echo first stands, write ``AGC_CTRL`` with the kept gain in bits
   11:0, the shifts in use in bits 19:16 and 23:20, and bit 24 clear. Then
   write ``AGC_CLAMP`` with the kept clamp in bits 15:0.
#. When a later run shows no such echo, read ``AGC_STATE`` bits 11:0 and
   write ``AGC_CTRL`` with that gain, the same shifts and bit 24 set.

A weaker echo needs no hold, because just below that threshold (-42.2 dB)
the mean settled gain stays within 1.35% of the preset for the echo (at most
1.30%) and the gain within the band of 1.49% (AGC settling check). Just
below 1/64 (-36.2 dB) the mean lies up to 1.8% from that preset, outside the
band, so the threshold is 1/128. Note that the GCR's own correlation side
lobes reach about 3% of the main peak in this range of lags (design review
row DR-29), so the comparison cannot yet tell a weak echo from them.

Noise
"""""

From release 2.3 the tip window sums the scaled sample before its limit at
code 0, so noise no longer lifts the tip mean, and firmware holds the loop
for echoes only. Release 2.3 made this change by a metal-only fix, and
release 2.4 carries the same function in its RTL. With 40 and 60 input codes
rms in each component (about 35 and 31 dB carrier to noise in 4 MHz) the
gain's mean then stays within 0.5% of the nominal gain in the model. The
gain still wanders around that mean from line to line, by up to 2.3% at 60
codes. No register changes with either release. ``AGC_STATE`` shows the gain
and clamp as before, and no register shows the tip. Inside the unit each
summed value lies from -2,048 to 4,095, so the tip can now be negative (from
-2,048 up), where it was 0 to 4,095 before. A deep tip below code 0 (a clamp
far too low, for example) therefore moves the gain by its full error, where
release 2.2 saw a tip of 0.

In release 2.2 the tip window sums y after its limit at code 0, and the tip
sits only 64 codes above that limit, so noise lifts the tip mean and the loop
settles high. With 40 input codes rms in each component the gain settles
1.2% to 2.0% high, about at the edge of the band of 1.49%, and with 60 codes
4.1% to 5.6% high. No register gives the noise, so firmware measures it
with a GCR capture of a line whose picture is the same in both fields, such as
a line of the vertical interval that carries no test signal. Adding one field
and subtracting the next cancels the picture and leaves the noise of both
fields.

#. Write ``GCR_LINE`` with that line in bits 9:0 and the first sample in bits
   25:16 (300, for example, keeps the window clear of the sync pulse and the
   burst).
#. Write ``GCR_CTRL`` with 1 in bits 2:0 (two fields), 0x02 in bits 15:8 (add
   the first field and subtract the second), the next field count
   (``CH_STATE`` bits 2:0 plus 1, modulo 8) in bits 18:16, and bit 31 set.
#. Wait for ``GCR_STATUS`` bit 0, read ``GCR_SUM[0]`` to ``GCR_SUM[1023]`` and
   form S, the sum of their squares in 64 bits. The noise on y is the square
   root of S / 2,048, in codes rms.
#. When S reaches 7,372,800 (60 codes rms) while the loop runs, hold it with
   step 3 of the echo sequence, using the gain and clamp kept while S was
   below 5,120,000.
#. When S falls below 5,120,000 (50 codes rms) and no echo stands, release
   the loop with step 4 of the echo sequence.

The capture is shared with the ghost-cancel measurement, so firmware takes
turns between the two. The reference model reads the noise on y as in the
table below (bars at the preset for a tip of 1,200 input codes, sound at
-26 dB, loop running). The hold level of 60 codes thus stands for about 28
input codes (525) and 25 (625), below the 40 at which the gain leaves its
band.

.. list-table:: Noise on y from the two-field capture, in the model
   :header-rows: 1

   * - Input noise, codes rms per component
     - 525
     - 625
   * - 20
     - 43
     - 48
   * - 30
     - 64
     - 73
   * - 40
     - 86
     - 98
   * - 60
     - 134
     - 166

Events and interrupt
^^^^^^^^^^^^^^^^^^^^

Each channel reports three events to the top, which sets the ``IRQ_STATUS``
bits: GCR capture done, FIFO overflow (an input sample was dropped) and sync
lost (no horizontal edge accepted for 1.5 lines). ``reg_irq`` is the OR of
``IRQ_STATUS & IRQ_MASK``, passed to ``clk_reg`` through a synchronizer, so it
follows a change within 3 ``clk_reg`` cycles.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read of ``GCR_SUM`` while that channel's capture is armed or capturing
     - returns 0 and sets ``CH_STATUS`` bit 3; the capture is not disturbed
   * - read of ``GCR_SUM`` in the first ``clk_core`` cycle in which the capture shows done
     - returns 0 and sets ``CH_STATUS`` bit 3, as while capturing; a read from the next cycle on is answered. Firmware that reads ``GCR_STATUS`` before a sum never meets this case
   * - read of ``GCR_SUM`` while the correlator is reading that channel
     - returns 0 and sets ``CH_STATUS`` bit 3; the correlator is not disturbed
   * - read of ``PROFILE`` while the correlator is busy
     - returns 0 and sets ``CORR_STATUS`` bit 3
   * - write of ``CORR_REF`` while the correlator is busy
     - ignored; sets ``CORR_STATUS`` bit 4
   * - correlator start on a channel whose capture is not done
     - refused: no run, ``CORR_STATUS`` bit 2 and ``IRQ_STATUS`` bit 17 set
   * - GCR arm on the channel that the correlator is reading
     - refused: the capture state is unchanged, ``CH_STATUS`` bit 2 set
   * - GCR arm while a capture is armed or capturing
     - restarts the capture: it waits again for the start field
   * - write of ``EQ_COEF``, ``ECHO_GAIN`` or ``ECHO_DELAY`` while video flows
     - Each output uses the whole old or the whole new value of each register. Counting outputs from the first whose resampled sample comes in or after the cycle in which the partition acknowledges the write, an ``EQ_COEF`` value is used from output 1 (output 0 may already use it) and an ``ECHO_GAIN`` value from output 1 (up to two outputs before may already use it). An ``ECHO_DELAY`` value takes effect at a word boundary of the delay line, from output 2 at the earliest to output 9 at the latest while no other tap changes delay. Taps change delay one at a time, lowest tap first, and each change still in progress adds up to 9 outputs. A delay can therefore take effect after a gain written later (3 to 6 outputs after one written right after it). Firmware that moves a tap writes its ``ECHO_GAIN`` to 0, then its ``ECHO_DELAY``, and lets at least 10 outputs pass after the delay's acknowledge before it writes the new gain
   * - write, while samples flow, of ``CARRIER_FREQ``, ``CARRIER_LOOP``, ``LINE_LOOP``, ``SOUND_FREQ``, ``PILOT_FREQ`` or ``AUDIO_CTRL``, or of ``GCR_LINE`` or the ``GCR_CTRL`` fields during a capture
     - ``CARRIER_FREQ``, ``SOUND_FREQ`` and ``CARRIER_LOOP`` take effect whole, between two input samples: from the first sample that reaches the partition in or after the acknowledge cycle, and possibly from one up to 4, 8 and 6 ``clk_core`` cycles earlier. ``PILOT_FREQ`` takes effect whole, in the audio-rate sample in progress or the next. ``LINE_LOOP`` takes effect at an edge, whole for every edge whose sample leaves the resampler FIFO in or after the acknowledge cycle. For the edge in progress the enable, kp and ki's two uses may mix old and new values, and that edge's update is free. ``AUDIO_CTRL`` takes effect whole for every audio-rate sample that starts after the acknowledge. The sample in progress may mix its fields, and its result is free. ``GCR_LINE`` and the ``GCR_CTRL`` fields other than arm are read at every output and take effect together. During a capture a write of either leaves that capture's sums and the field at which it ends free, and a new arm starts it over
   * - write of ``AGC_CTRL`` or ``AGC_CLAMP`` while video flows
     - takes effect between two input samples, with every field of the register at once. The line in progress gives no loop correction
   * - write of ``CH_CTRL`` standard while video flows
     - takes effect between two input samples; the line counters wrap at the new length from then on
   * - register access during ``rst_core_n``
     - held without acknowledge until the core leaves reset (see "Resets during a register transfer")

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - shift enable of every scan chain; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 1 during scan test: bypasses the reset synchronizers and opens the top's clock gates; the partitions' gates open with ``scan_en``
   * - ``scan_in``
     - in
     - 10
     - chain inputs; chains 2c and 2c+1 are in partition c, chains 8 and 9 in the top
   * - ``scan_out``
     - out
     - 10
     - chain outputs

Chain 9 starts with the ``clk_reg`` flops of the register port, followed by a
lockup latch and then ``clk_core`` flops. In scan test both clock pins carry
one tester clock.

Channel partition ports
-----------------------

``atvd_channel`` has one channel's stream ports (``iq_*``, ``vid_*``, ``aud_*``
as above, without the channel digit), ``clk_core``, ``rst_core_n`` and these.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cfg_req``
     - in
     - 1
     - one-cycle request strobe; ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` are valid in that cycle
   * - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 12, 32
     - direction, channel register address, write data
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle acknowledge; ``cfg_rdata`` is valid in that cycle for a read
   * - ``cfg_rdata``
     - out
     - 32
     - read data
   * - ``gcr_lock``
     - in
     - 1
     - the correlator owns this channel's GCR sums
   * - ``gcr_rd_req``, ``gcr_rd_addr``
     - in
     - 1, 10
     - read of sum i; requests in consecutive cycles must alternate between even and odd i
   * - ``gcr_rd_data``, ``gcr_rd_valid``
     - out
     - 32, 1
     - the sum, exactly 4 cycles after its request
   * - ``gcr_done``
     - out
     - 1
     - a capture has completed and no capture has been armed since
   * - ``evt_gcr_done``, ``evt_overflow``, ``evt_sync_lost``
     - out
     - 1 each
     - one-cycle event pulses
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - the partition's two chains

The partition's ``rst_core_n`` comes from the top's reset synchronizer, so it
is released synchronously to ``clk_core``. The partition retimes it by one
register, and the top does the same for its own logic, so that every
``clk_core`` register of the block leaves reset on the same edge. A standalone
partition accepts a stream sample sampled at the second rising edge after
``rst_core_n`` rises, or later.

There is one register request at a time: the top waits for ``cfg_ack`` before
it sends the next ``cfg_req``. Every partition input and output is registered
inside the partition.
