Frame synchronizer
==================

There is one frame synchronizer per satellite stream. It finds the 32-symbol unique word (UW) in the hard
decisions of the demodulated symbols, under each of the four QPSK phase rotations that the carrier loop can
leave, and then follows the frame with a flywheel counter. You get every symbol back, turned by the rotation
found on the UW, together with its frame position and an SNR code that is zero whenever the stream's position
or rotation is in doubt.

Operation
---------

Each incoming symbol is reduced to two hard bits (sign of I and of Q, 1 for negative) and shifted into a
32-symbol window. The window is compared with ``UW_I`` and ``UW_Q`` from ``srx_pkg`` (most significant bit
first, bit 1 for a negative level). The mismatch count out of 64 bits is formed for rotation 0 and for
rotation 1 (received I expected as the inverted UW_Q bit, received Q as the UW_I bit). Rotations 2 and 3 are
the complements of these, so their counts are 64 minus the first two. The rotation with the fewest mismatches
wins, and the window is a hit when that count is at most the mismatch limit.

The synchronizer has three states:

``SEARCH``
  A hit while the demodulator reports lock makes the symbol position 31 and records the rotation as a
  candidate.

``VERIFY``
  One frame later (position 31 again) the window must hit at the candidate rotation, with demodulator lock,
  for each further UW that SYNC_CONFIG asks for. A miss returns to SEARCH. The last confirming UW sets
  ``frame_lock`` and ``confirmed``, adopts the rotation and pulses ``out_frame_start_seen``.

``LOCKED``
  At every expected UW end the window is checked at all four rotations. A hit adopts its rotation, sets
  ``confirmed``, clears the miss count and pulses ``out_frame_start_seen``. A miss adds one to the miss count
  and to ``status_uw_misses``. When the miss count reaches the miss limit, ``frame_lock`` and ``confirmed``
  fall and the synchronizer searches again.

While the slip window is enabled, a locked synchronizer also accepts the UW one symbol early (a symbol lost in
the demodulator) or one symbol late (a symbol gained). The UW end is then relabelled position 31, so
``out_frame_position`` skips 30 or repeats 31 once. The UW moved by one symbol against itself leaves at least
29 mismatches at every rotation, so a UW is never taken one symbol off while a correct one follows.

Demodulator lock loss
~~~~~~~~~~~~~~~~~~~~~

``demod_lock`` is sampled with each symbol. A symbol taken without demodulator lock clears ``confirmed``, and
``out_snr_code`` is 0 unless the synchronizer is both locked and confirmed. Only a UW found at the expected
position (or the confirmation that ends a fresh acquisition) sets ``confirmed`` again, and the rotation is
taken from that UW. A fade that ends in the middle of a frame therefore gives the rest of that frame zero
weight, because the carrier can come back at another rotation. Lock is kept through the fade by the flywheel
as long as fewer UWs are missed than the miss limit.

A gap in the samples (a front-end reset or a stopped ``adc_clk``) is handled the same way: the demodulator drops
carrier lock with the first symbol after the gap, so ``confirmed`` falls there. The symbols after a gap can be
shifted by any number of positions, and only a UW at the expected position or a fresh acquisition gives the
stream weight again.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Port
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - 1
     - Core clock and datapath reset (active low, asynchronous assertion)
   * - ``symbol_valid``, ``symbol``, ``snr_code``, ``symbol_phase``
     - 1, 12, 4, 8
     - Symbol from the demodulator, its SNR code and its interpolator phase
   * - ``demod_lock``
     - 1
     - Carrier and timing lock of the demodulator, sampled with each symbol
   * - ``cfg_frame_length``
     - 15
     - FRAME_LENGTH register, symbols per frame
   * - ``cfg_sync``
     - 16
     - SYNC_CONFIG register
   * - ``out_valid``, ``out_symbol``
     - 1, 12
     - Derotated symbol, one for every input symbol
   * - ``out_snr_code``
     - 4
     - Input SNR code while locked and confirmed, else 0
   * - ``out_symbol_phase``
     - 8
     - Input ``symbol_phase``, unchanged
   * - ``out_frame_position``
     - 15
     - Position of ``out_symbol`` in its frame, 0 for the first UW symbol
   * - ``out_frame_start_seen``
     - 1
     - With the last symbol (position 31) of a UW that was found while locked
   * - ``frame_lock``, ``rotation``, ``confirmed``
     - 1, 2, 1
     - State, updated together with ``out_valid``
   * - ``status_uw_misses``
     - 16
     - Missed UWs while locked, saturating at 65,535

SYNC_CONFIG
-----------

The reset value 0x140C works for the plan's signal.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Default
     - Meaning
   * - [5:0]
     - MISMATCH_LIMIT
     - 12
     - A window is a hit with at most this many mismatching bits out of 64
   * - [7:6]
     - CONFIRMS
     - 0
     - Further UWs needed for frame lock, minus one (0 gives lock on the second UW)
   * - [11:8]
     - MISS_LIMIT
     - 4
     - Consecutive missed UWs that drop frame lock (0 acts as 1)
   * - [12]
     - SLIP_ENABLE
     - 1
     - Accept the UW one symbol early or late while locked
   * - [15:13]
     -
     - 0
     - Reserved

Choice of the mismatch limit
----------------------------

The figures below come from ``python3 model/frame_sync.py`` (binomial hard-bit errors, bit error rate
Q(sqrt(Es/N0)) for QPSK). A false hit costs at most one frame in VERIFY. A missed UW only counts toward the
miss limit, so at 2 dB Es/N0 and a limit of 12 a locked stream loses lock falsely about once in 3 x 10^7
frames.

.. list-table::
   :header-rows: 1

   * - Limit
     - False hits per 24,576-symbol frame
     - UW missed at 0 dB
     - at 2 dB
     - at 4 dB
   * - 8
     - 2.7e-5
     - 0.71
     - 0.22
     - 9.6e-3
   * - 10
     - 9.8e-4
     - 0.44
     - 0.065
     - 8.6e-4
   * - 12
     - 0.022
     - 0.21
     - 0.014
     - 5.1e-5
   * - 14
     - 0.35
     - 0.074
     - 2.0e-3
     - 2.2e-6
   * - 16
     - 3.8
     - 0.020
     - 2.2e-4
     - 6.5e-8

Schedule and latency
--------------------

The correlator is serial. A symbol is held in a one-entry input register, shifted into the window, and the
window is then rotated once round in 32 cycles while two 7-bit counters add the mismatches for rotations 0
and 1. One more cycle makes the decision and loads the output registers. ``out_valid`` follows the input
symbol by 34 core cycles, and symbols may arrive on average every 34 cycles or slower, with at most one
waiting (72 cycles a symbol is nominal). An assertion fails when a third symbol arrives while one is waiting.

Reset
-----

Every flip-flop has the asynchronous reset. After reset the synchronizer is in SEARCH with rotation 0, the
window is all zero, and the counters and outputs are 0.

Size
----

Synthesis onto the SG13G2 typical library (Yosys, flattened) gave 199 flip-flops and about 1,000 cells
(18,400 um2) before the interpolator phase was passed through. The phase adds 24 flip-flops, and the chip's
synthesis of commit f27f241 keeps 223. The window holds 64 of them.

Verification
------------

The testbench ``tests/units/frame_sync/frame_sync_tb.sv`` feeds the vectors made by
``tests/cases/frame_sync/generate.py`` at random spacings of 34 to 65 cycles and compares every output with the
model. It gives each symbol a pseudo-random ``symbol_phase``, changes the input between symbols, and checks that
``out_symbol_phase`` equals the phase of the symbol that comes out. ``make unit-frame_sync`` writes the vectors
into ``build/units/frame_sync/cases`` and runs the test in Verilator and in the simulator that ``tools/`` names.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - What it shows
   * - ``acquire_rotation0`` .. ``3``
     - Acquisition and lock at each rotation, 288-symbol frames, 4 dB Es/N0
   * - ``fade_mid_frame``
     - Demodulator lock lost for 90 symbols inside a frame; the carrier returns at another rotation, the SNR
       code stays 0 until the next UW confirms it
   * - ``slip``
     - One symbol lost, later one gained; the UW is taken one early and one late
   * - ``blockage``
     - Six frames of noise, lock lost after four missed UWs, reacquisition at a new rotation
   * - ``default_length``
     - 24,576-symbol frames at 2 dB Es/N0
