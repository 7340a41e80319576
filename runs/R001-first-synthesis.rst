R001: first synthesis and the equalizer size
============================================

The first synthesis of the complete partition RTL (commit b408373, the
project's synthesis script at the slow corner) gave 47,990 cells at 64
dense taps, against about 29,000 planned for the placed partition. The
equalizer grows by about 238 cells a tap (a 13-bit data tap, a 12-bit
coefficient register and a quarter of a multiplier with its mux), so we
ran 16, 32 and 40 taps as well:

.. list-table::
   :header-rows: 1

   * - DENSE_TAPS
     - Cells
     - Registers
     - Area with SRAMs (um2)
   * - 16
     - 35,231
     - 5,002
     - 835,723
   * - 32
     - 39,543
     - 5,625
     - 901,496
   * - 40
     - 41,615
     - 5,981
     - 935,584
   * - 64
     - 47,990
     - 6,902
     - 1,033,456

Even 16 taps stay over 29,000, so the plan's rule (the placed partition
nearest 29,000 cells) sets ``DENSE_TAPS`` to 16, the bottom of the accepted
range. At 16 taps the cells take 0.53 mm2 before scan, about what the
planned outline holds at 62%, because our average cell (14.9 um2) is
smaller than the plan's 20.7 um2.

Cells per unit, each synthesized alone at 7.692 ns (16 taps where it
matters):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - ch_mixer (with its sine table)
     - 3,510
     - 3,000
   * - ch_vsb
     - 4,835
     - 4,000
   * - ch_agc
     - 1,736
     - 1,200
   * - ch_sync
     - 1,423
     - 1,500
   * - ch_linepll
     - 2,275
     - 1,000
   * - ch_resampler (with its FIFO)
     - 6,272
     - 2,000
   * - ch_equalizer, 16 taps
     - 7,060
     - 15,000 at 64 taps
   * - ch_audio (with its sine table)
     - 4,522
     - 3,800
   * - ch_gcr
     - 816
     - 800
   * - ch_regs, 16 taps
     - 1,326
     - 700

The top synthesized to 19,070 cells with the partitions as black boxes,
against about 20,000 planned. All levels together come to 4 x 35,231 +
19,070 = 159,994 synthesized cells, against about 136,000 planned as
placed. The largest overruns are the resampler (its FIFO holds every flag
of 16 samples, 464 registers) and the line loop (the rate multiply of the
jump). Shrinking them would let the equalizer take more taps, at about
4,100 um2 a tap. That is left open.
