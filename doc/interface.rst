JSC interface
=============

This document gives what is seen at the ports and registers of ``jsc``. Every port is synchronous to ``clk`` unless
the table says otherwise, and every output is driven by a flip-flop. A stream transfer happens at a rising edge of
``clk`` where valid and ready are both 1. No ready depends on the valid or the data of the same cycle.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 12.0 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     - register-port clock, 50.0 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register-port reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``reg_clk``
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs
   * - ``sample_in_valid``
     - in
     - 1
     - input beat valid
   * - ``sample_in_ready``
     - out
     - 1
     - input beat accepted when valid
   * - ``sample_in_data``
     - in
     - 64
     - four signed 16-bit samples, column s in bits 16s + 15 to 16s
   * - ``sample_in_frame_start``
     - in
     - 1
     - beat 0 of a frame
   * - ``sample_in_scan_start``
     - in
     - 1
     - beat 0 of the first frame of a scan, set only with ``sample_in_frame_start``
   * - ``metrology_valid``
     - in
     - 1
     - metrology pair valid, taken in every cycle where it is 1
   * - ``metrology_data``
     - in
     - 32
     - I (signed) in 15:0, Q (signed) in 31:16
   * - ``ghost_in_valid``
     - in
     - 1
     - ghost bin valid
   * - ``ghost_in_ready``
     - out
     - 1
     - ghost bin accepted when valid
   * - ``ghost_in_data``
     - in
     - 64
     - re (signed) in 31:0, im (signed) in 63:32
   * - ``ghost_in_last``
     - in
     - 1
     - last bin of a set
   * - ``sample_out_valid``
     - out
     - 1
     - output beat valid
   * - ``sample_out_ready``
     - in
     - 1
     - output beat taken when valid
   * - ``sample_out_data``
     - out
     - 64
     - four corrected samples, same format as the input
   * - ``sample_out_frame_start``
     - out
     - 1
     - beat 0 of an output frame
   * - ``sample_out_scan_start``
     - out
     - 1
     - beat 0 of the first output frame of a scan
   * - ``reg_req``
     - in
     - 1
     - register request (``reg_clk``)
   * - ``reg_write``
     - in
     - 1
     - 1 for a write (``reg_clk``)
   * - ``reg_addr``
     - in
     - 16
     - word address (``reg_clk``)
   * - ``reg_wdata``
     - in
     - 32
     - write data (``reg_clk``)
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is 1 after a read (``reg_clk``)
   * - ``reg_ack``
     - out
     - 1
     - acknowledge (``reg_clk``)

Sample streams
--------------

The input and output streams carry beats of four channels, twelve beats a frame (see the specification, section Data
format). At full rate the input accepts three beats in every four cycles. The output stream carries exactly one beat
for every accepted input beat that is not dropped, in order, and beat b of the output frame sent for input frame k
holds the channels of beat b resampled at grid point k - D. Its latency is at most 13 cycles from the edge that
accepts the input beat to the edge after which the output beat is valid, while the output FIFO is empty and
``sample_out_ready`` is 1. ``sample_out_data`` and its flags are held while ``sample_out_valid`` is 1 and
``sample_out_ready`` is 0.

A write to any SHEAR register makes the timing model prepare the positions it holds again, so ``sample_in_ready``
can stay 0 for up to 8 cycles after it, and the input then takes fewer than three beats in four cycles. SHEAR should
be written between scans.

The output samples of the first 63 input frames after a core reset are 0. ``sample_out_frame_start`` marks beat 0 of
every output frame, and ``sample_out_scan_start`` marks beat 0 of the output frame sent for input frame K when input
frame K - D carried ``sample_in_scan_start``.

Metrology
---------

A pair is taken in every cycle where ``metrology_valid`` is 1, and pairs may come in every cycle. The ZPD offset that
a pair marks is the index, within the scan, of the latest input frame whose beat 0 was accepted before the pair. It is
therefore exact only while the sample input is not held off.

Ghost bins
----------

``ghost_in_ready`` is 1 in every cycle while no bin is offered and 0 in the cycle after each accepted bin, so bins
are taken at most every second cycle. It is 0 during a core reset and while a fit runs. A set of exactly 256 bins,
ending with ``ghost_in_last``, is stored. After a core reset the bins up to and including the next ``ghost_in_last``
are accepted and dropped.

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` is 1.
The block raises ``reg_ack``, with ``reg_rdata`` valid for a read, and holds it until the host lowers ``reg_req``. The
block then lowers ``reg_ack``, and the host may start the next access once it sees ``reg_ack`` at 0. Every address
is acknowledged. Unlisted addresses read 0 and ignore writes. Signed registers read back sign-extended to 32 bits and
the others zero-extended.

``reg_ack`` stays 0 while either domain is in reset, as the register side sees it. A core reset reaches that side
through a synchronizer, so an acknowledge can still rise up to three ``reg_clk`` edges after ``rst_n`` falls, for an
access done just before, whose effect the reset then undoes. An access is answered after the core leaves reset, and
a request that was pending when the core reset is retried then and acknowledged once. A request in progress when
``reg_rst_n`` falls may or may not take effect. After a reset ends, each side waits five cycles of its own clock
before it takes a request, so that its synchronizers have refilled. A request that the host still holds when
``reg_rst_n`` rises is taken as a new access once the port has waited its five cycles.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x4A53_0104
     - block code 0x4A53 in bits 31:16, register map revision in bits 15:0 (0x0103 up to release 1.3)
   * - 0x0001
     - CONTROL
     - RW
     - 0
     - bit 0 FIT_ENABLE
   * - 0x0002
     - STATUS
     - RO
     - 0
     - bit 0 FIT_BUSY, bit 1 WINDOW_VALID, bit 2 SCAN_ACTIVE, bit 3 FRAME_SYNC (the sample input is in frame
       sync)
   * - 0x0003
     - BASE_DELAY
     - RW
     - 32
     - D in bits 5:0, a write saturates to 2 to 62
   * - 0x0004
     - PHASE_STEP
     - RW
     - 0
     - phase step a frame in bits 23:0, in 2^-24 turn
   * - 0x0005
     - COEF_STEP
     - RW
     - 0x0100
     - largest change of a coefficient at a scan start, bits 15:0
   * - 0x0006
     - COEF_LIMIT
     - RW
     - 0x7FFF
     - largest coefficient magnitude, bits 14:0
   * - 0x0007
     - LOOP_GAIN
     - RW
     - 0
     - ghost loop gain in Q1.15, bits 15:0, stored as the smaller of the value and 0x4000
   * - 0x0008
     - GHOST_SHIFT
     - RW
     - 0
     - right shift of the correlations, bits 5:0
   * - 0x0009
     - ZPD_START
     - RW
     - 0
     - signed phase loaded into the unwrapped phase at each input scan start, bits 31:0, 2^-16 fringe
   * - 0x000A
     - ZPD_FRAME
     - RW
     - 0
     - ZPD offset n_zpd used by the shear term, bits 15:0
   * - 0x000B
     - ZPD_MEASURED
     - RO
     - 0
     - last measured ZPD offset in bits 15:0, bit 31 set once a marker has been seen since the core reset
   * - 0x000C
     - I_OFFSET
     - RW
     - 0
     - signed offset on I, bits 15:0
   * - 0x000D
     - Q_OFFSET
     - RW
     - 0
     - signed offset on Q, bits 15:0
   * - 0x000E
     - I_GAIN
     - RW
     - 0x4000
     - gain on I in Q2.14, bits 15:0
   * - 0x000F
     - Q_GAIN
     - RW
     - 0x4000
     - gain on Q in Q2.14, bits 15:0
   * - 0x0010
     - CLAMP_COUNT
     - RO, a write clears
     - 0
     - clamped channel positions, saturating at 2^32 - 1
   * - 0x0011
     - FRAME_ERRORS
     - RO, a write clears
     - 0
     - frame sync errors, saturating
   * - 0x0012
     - GHOST_DISCARDS
     - RO, a write clears
     - 0
     - ghost sets discarded, saturating
   * - 0x0013
     - FIT_COUNT
     - RO, a write clears
     - 0
     - fits completed, saturating
   * - 0x0014
     - FIT_SKIPS
     - RO, a write clears
     - 0
     - harmonics skipped for det <= 0, saturating
   * - 0x0015
     - PHASE
     - RO
     - 0
     - unwrapped metrology phase U, signed, 2^-16 fringe
   * - 0x0016
     - STEP_CLAMPS
     - RO, a write clears
     - 0
     - coefficient moves limited by COEF_STEP at output scan starts, saturating (from release 1.4)
   * - 0x0020 + 2(h - 1)
     - COEF_A[h], h = 1 to 8
     - RW
     - 0
     - staged a_h, signed, 2^-10 sample
   * - 0x0021 + 2(h - 1)
     - COEF_B[h]
     - RW
     - 0
     - staged b_h
   * - 0x0030 + 2(h - 1)
     - ACTIVE_A[h]
     - RO
     - 0
     - active a_h
   * - 0x0031 + 2(h - 1)
     - ACTIVE_B[h]
     - RO
     - 0
     - active b_h
   * - 0x0040 + c
     - SHEAR[c], c = 0 to 47
     - RW
     - 0
     - shear scale sigma_c of channel c, signed, bits 15:0, 2^-16 sample a frame
   * - 0x0100 + w
     - TEMPLATE[w], w = 0 to 255
     - RW
     - memory
     - template t entry i at w = 16t + i, signed re in 15:0, signed im in 31:16
   * - 0x0200 + w
     - BINS[w], w = 0 to 511
     - RO
     - memory
     - ghost bin w / 2, re at even w, im at odd w

ID gives the block code (ASCII "JS") in bits 31:16, the register map's major revision in bits 15:8 and its minor
revision in bits 7:0. Release 1.4 reads revision 1.4 (0x4A53_0104), since it adds STEP_CLAMPS and keeps every other
address and field. Releases 1.0 to 1.3 read 0x4A53_0103, and release 1.5, which changes no address or field, reads
0x4A53_0104 as well.

In STATUS, WINDOW_VALID is set at the acceptance of beat 0 of input frame 63 after a core reset, the first frame
whose output is not forced to 0. SCAN_ACTIVE is set one cycle after the acceptance of beat 0 of the input frame whose
output frame carries the first ``sample_out_scan_start``. Both stay set until the next core reset.

STEP_CLAMPS (from release 1.4) counts, at each output scan start, every coefficient whose move COEF_STEP limited,
that is every coefficient whose staged value, clamped to COEF_LIMIT, differs from its active value by more than
COEF_STEP. It counts at most 16 a scan start. Like the other counters it is cleared by any write, saturates at
2^32 - 1, and is cleared when a clear and a count meet in one cycle. A core reset clears it.

Configuration registers take effect at once, with these exceptions. Staged coefficients become active only at an
output scan start, moving toward the staged value clamped to COEF_LIMIT by at most COEF_STEP. A ghost fit reads
GHOST_SHIFT, LOOP_GAIN and COEF_STEP when it starts, and each coefficient's active value and COEF_LIMIT when it
stages that coefficient, one coefficient a cycle in register order over the fit's last 16 cycles.
ZPD_FRAME is fixed for a frame two input frames before it is sent. ZPD_START is read 20 cycles after the acceptance
of beat 0 of an input scan-start frame, so a write that lands up to 19 cycles after that acceptance reaches that
scan. BASE_DELAY may be changed only while the sample input is idle. After a change, the samples and
``sample_out_scan_start`` of the next 64 output frames, and the CLAMP_COUNT counts of their slots, are not defined,
while ``sample_out_frame_start`` and the beat count are as specified.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a register write to a staged coefficient and the ghost fit's staging of that coefficient in the same cycle
     - the register write wins
   * - a register write to a staged coefficient and the fit's staging of that coefficient in different cycles
     - the later write stands
   * - a coefficient write in mid-scan
     - staged only, applied at the next output scan start whose switch point it meets, step-clamped
   * - a template or bins access while a fit runs
     - held, ``reg_ack`` rises after the fit ends with the access done (a fit takes at most 5,031 cycles, so the
       acknowledge can wait about 61 us)
   * - a template or bins access that reaches the ghost fit on the edge where a fit starts
     - done before the fit, so a template written then is used by that fit
   * - a read of the bins memory while bins arrive
     - order free, the old or the new word of that address is returned
   * - a template write
     - used by the next fit
   * - a ZPD_FRAME write and an output scan start
     - order free within the cycle of the switch point, otherwise the later one stands
   * - a counter write (clear) and a count in the same cycle
     - the clear wins
   * - any register access during a core reset
     - held until the core leaves reset, then done once
   * - any register access during a register-port reset
     - not acknowledged, may or may not take effect
   * - any other register access while a fit runs
     - not held
   * - an access after a register-port reset that abandoned a held template or bins access
     - waits, as that access would have, until the fit ends
