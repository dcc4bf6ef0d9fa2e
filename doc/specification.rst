JSC specification
=================

JSC corrects the sampling jitter and the off-axis shear of the detector samples of an FTIR sounder. The instrument
samples 48 channels on a fixed clock, so vibration of the scan mirror appears as a periodic timing error, and
off-axis pixels see a stretched path difference. JSC resamples every channel onto the nominal path-difference grid
by cubic Lagrange interpolation, at a position that a timing-error model gives for each sample. The model sums
eight harmonics of the scan period and adds a shear term for each channel. The harmonic coefficients are refined
once a scan from the ghost bins that the spectral block returns, so the correction loop is closed through the
spectral block.

The block is hardened as one flat level ``jsc`` in sky130 (sky130hd cells and the kit's SRAM macros), with a core
clock of 83.3 MHz. Ports and registers are given in the interface document (JSC interface). This document gives the
function, the arithmetic, the pipeline and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Memories
   * - Sample input
     - ``sample_input``
     - input register at the west edge, frame and beat count, routing of beats to lanes, pacing by lane and by
       output credit, frame synchronization
     - none
   * - Metrology front end
     - ``metrology_frontend``
     - offset and gain on I and Q, arctangent by a pipelined CORDIC, unwrap to fringe phase, zero-path-difference
       (ZPD) marker
     - none
   * - Timing-error model
     - ``timing_model``
     - harmonic sum, scan tracking for output frames, coefficient sets, shear term, tap index and fraction for every
       slot of every lane
     - none
   * - Farrow lane (three)
     - ``farrow_lane``
     - window store, tap read, Lagrange coefficients, three-step Horner chain, beat assembly
     - two 512x32
   * - Output
     - ``sample_output``
     - output FIFO and output register at the notch, credit count
     - none
   * - Ghost fit
     - ``ghost_fit``
     - bin store, correlation against templates, 2x2 least-squares solve for each harmonic, loop gain and clamps
     - one 512x32, one 256x32
   * - Register port
     - ``register_port``
     - four-phase port on ``reg_clk``, crossing to ``clk``, register file
     - none

Size
----

The first synthesis at ss_100C_1v60 gave 49,032 cells (10,883 of them flip-flops) and 0.518 mm2 of standard cells,
against the 37,000 cells first planned, and the planned size is now that count. The timing model is the largest
unit, because each lane has its own shear multiplier and an eight-entry position buffer, and the SHEAR registers and
the output FIFO are flip-flops.

.. list-table:: Cells by unit at the first synthesis
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - timing model
     - 13,856
     - 2,756
     - 140,262
   * - Farrow lane, each of three
     - 5,372 to 5,473
     - 1,196
     - 58,469 to 58,973
   * - ghost fit
     - 5,400
     - 1,126
     - 52,867
   * - metrology front end
     - 4,698
     - 958
     - 49,603
   * - register port
     - 3,915
     - 1,103
     - 48,336
   * - output
     - 3,896
     - 1,141
     - 40,742
   * - sample input
     - 692
     - 207
     - 8,182
   * - top and reset synchronizers
     - 353
     - 4
     - 2,436
   * - total
     - 49,032
     - 10,883
     - 518,396

Kit cells are used only through wrappers: ``sram_512x32`` (sky130_sram_2kbyte_1rw1r_32x512_8), ``sram_256x32``
(sky130_sram_1kbyte_1rw1r_32x256_8), ``clock_gate`` (sky130_fd_sc_hd__sdlclkp_4), ``synchronizer`` (two flip-flops)
and ``reset_synchronizer``.

The number of lanes is 3. Two lanes would need 768 words a macro for a 64-sample window, and four lanes would need
ten macros, which the outline cannot hold, and a 12-cycle frame, which one harmonic multiplier cannot serve. Three
lanes keep the window, the eight macros and one corrected sample per lane and cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode (``func``)
     - Shift mode (``shift``)
   * - ``clk``, core
     - 12.0 ns
     - 40.0 ns
   * - ``reg_clk``, register port, asynchronous to ``clk``
     - 50.0 ns
     - 40.0 ns

Both resets (``rst_n`` for the core, ``reg_rst_n`` for the register port) are active low, asserted asynchronously
and released through a two-flip-flop reset synchronizer in their own domain. In ``func`` mode ``scan_en`` and
``test_mode`` are 0. In ``shift`` mode both are 1 and both clocks run at 40 ns. ``test_mode`` passes the reset pins
straight to the reset nets, so that every reset pin is controllable in test.

Data format
-----------

A beat carries four signed 16-bit samples of one pixel row of one band, column 0 in bits 15:0 up to column 3 in bits
63:48. Twelve beats make a frame, in the order band 0 rows 0 to 3, band 1, band 2, so beat b holds channels 4b to
4b + 3. The start flags mark beat 0 of a frame (``frame_start``) and beat 0 of the first frame of a scan
(``scan_start``). The output has the same format and order, and every input frame gives one output frame.

Input frames are counted after a core reset, and k is the count of the frame being processed (0 for the first
complete frame). Output frame j = k - D is sent for input frame k, where D is the base delay (register BASE_DELAY,
2 to 62, 32 after reset). Output beat b of input frame k holds the channels of beat b, resampled at grid point k - D.
``sample_out_scan_start`` is set on beat 0 of the output frame of input frame K when input frame K - D carried
``sample_in_scan_start``.

Lanes and pacing
----------------

Beat b of a frame goes to lane b mod 3, so lane 0 takes beats 0, 3, 6 and 9, and each lane serves 16 channels of all
three bands. A lane processes one channel a cycle. The lane-local channel of slot s of beat l + 3q is 4q + s.

A beat is accepted only when its lane can start it on the next edge. A lane that started a beat at edge t can start
its next one at edge t + 4, so at most three beats are accepted in four cycles, a frame takes 16 cycles and each lane
emits one corrected sample a cycle. The channel rate is then 3 x 83.3 MHz / 48 = 5.2 MS/s.

The output unit holds a FIFO of 16 beats behind the output register at the notch, 17 beats in all.
``sample_in_ready`` admits a beat only while every accepted beat that has not reached the output unit, every beat
held there and the new one fit in those 17 places. It is registered, so it may be 0 while a place is still free.
Back-pressure from the spectral block therefore reaches the input without stopping a lane, and lanes never stall.

Frame synchronization
~~~~~~~~~~~~~~~~~~~~~

After a core reset the input accepts and drops beats until a beat with ``sample_in_frame_start``. A beat with
``frame_start`` before beat 11 of the current frame, or a beat without it after beat 11, is a sync error. That beat is
accepted and dropped, FRAME_ERRORS counts it, and the input drops beats until the next ``frame_start``. Beats of the
broken frame that were already taken are processed and sent, so the output frame is short. A channel whose sample
was lost pairs two samples that are not adjacent in its next window word, so its output is not defined for the next
64 frames.

Pipeline and latency
--------------------

Latency is counted from the edge that accepts an input beat (edge 0) to the edge after which its output beat is
valid at the port. The requirements limit it to 13 core cycles without contention. The window of the requirements
is the 64-sample raw window that a lane holds for each channel. Its newest sample comes with the accepted beat, so
latency runs from the acceptance of that beat. A beat waits longer only behind earlier beats in the output FIFO,
which is the contention that the limit excludes.

.. list-table:: Slot 0 of a beat
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - beat accepted into the input register at the west edge; the lane's read-address, read-select and write
       registers for slot 0 are loaded from positions prepared in advance
   * - 1
     - macros sample the pair write and both tap reads; the lane copies the beat
   * - 2
     - read data, valid after the falling edge, captured at the macro pins
   * - 3
     - C1, C2, C3 and x0 with the rounding constant, after the written-word substitution
   * - 5
     - T1, a two-cycle multiply
   * - 7
     - T2, a two-cycle multiply
   * - 9
     - y, rounded and saturated, in slot 0 of the lane's assembly register
   * - 12
     - slot 3 written, beat complete
   * - 13
     - beat in the output register at the notch, valid

This meets the limit with no cycle to spare. The tap index and fraction of a slot are computed before its beat
arrives, so the read address does not wait for the data. If placement shows that the beat needs a second register to
cross the die, that cycle must come out of the Horner chain.

Window store
------------

Each lane holds a 64-sample window for each of its 16 channels in two 512x32 macros, A and B. A word holds the pair
of consecutive samples that starts at j, with x[j] in bits 15:0 and x[j + 1] in bits 31:16. With j6 = j mod 64, the
pair goes to A when bit 1 of j6 is 0 and to B otherwise, at address 32 ch + 2 (j6 >> 2) + (j6 & 1). Each macro then
holds 32 pairs of each channel.

A new sample x[k] completes the pair k - 1, which is written on port 0 of its macro. The previous sample of each
channel is kept in a register bank (0 after reset), so the write needs no read. The four taps x[m - 1] to x[m + 2]
are the pair m - 1 and the pair m + 1, which always lie in different macros and are read together on port 1.

Read data leaves a macro after the falling edge, so it is captured in a register at the macro's read pins with no
logic in front. A read of the word being written in the same cycle is undefined in the macro. That happens only for
m = k - 2 (offsets between 1 and 2 samples), where the pair m + 1 is the one being written, so when a macro's read and write addresses match, the whole
written word replaces the read data.

After a core reset the window holds no valid sample until 64 frames have been written. Every output sample produced
by input frames 0 to 62 is therefore 0, whatever offset the timing model gives. Memories keep their contents through
a reset, and these zeros hide both power-up contents and samples from before the reset.

Interpolation
-------------

With x-1 = x[m - 1], x0 = x[m], x1 = x[m + 1] and x2 = x[m + 2], the Lagrange coefficients are computed six times
over, as integers, so that no constant divider sits in the path:

.. code-block:: text

   C3 = (x2 - x-1) + 3 (x0 - x1)              19 bits signed
   C2 = 3 (x-1 + x1) - 6 x0                   20 bits signed
   C1 = 6 x1 - 2 x-1 - 3 x0 - x2              20 bits signed
   T1 = ((C3 * mu) >>> 12) + C2
   T2 = ((T1 * mu) >>> 12) + C1
   y  = sat16((x0 * 2^15 + 2^14 + T2 * mu6) >>> 15)

The fraction mu is 12 bits unsigned (mu / 4096 of a sample) and mu6 = (mu * 2731) >> 11 approximates mu / 6 in units
of 2^-15. ``>>>`` is an arithmetic shift, that is floor division. sat16 clamps to -32768 to 32767. With mu = 0 the
output is exactly x0.

Timing-error model
------------------

Positions are evaluated for the output frame that an input frame produces, so the phase and the shear belong to the
grid point being sent. The output scan index n is 0 on the frame that carries ``sample_out_scan_start`` and counts up
by one a frame after it, stopping at 65,535. Before the first output scan start after a core reset there is no scan,
and tau and the shear term are 0.

Harmonic sum
~~~~~~~~~~~~

The phase is theta_n = n x PHASE_STEP mod 2^24 (24 bits to a turn). For harmonic h = 1 to 8 the table index is
q_h = ((h x theta_n) mod 2^24) >> 14, 1024 steps to a turn. A quarter-wave table holds
S[i] = round(32767 sin(2 pi (i + 0.5) / 1024)) for i = 0 to 255. The sine of q is S[i], S[255 - i], -S[i] and
-S[255 - i] in quadrants 0 to 3 (quadrant q >> 8, i = q & 255), and the cosine of q is the sine of q + 256 mod 1024.

.. code-block:: text

   acc    = sum over h of (a_h cos(q_h) + b_h sin(q_h))       units of 2^-25 sample
   tau12  = (acc + 2^12) >>> 13                               units of 2^-12 sample

The coefficients a_h and b_h are signed 16-bit values in units of 2^-10 sample. The sum is formed with one multiplier,
16 products a frame.

Shear and offset
~~~~~~~~~~~~~~~~

Each channel c has a shear scale sigma_c (register SHEAR[c], signed, units of 2^-16 sample a frame). With n_zpd the
ZPD offset in frames (register ZPD_FRAME):

.. code-block:: text

   shear12 = (sigma_c * (n - n_zpd)) >>> 4
   O       = D * 4096 + tau12 + shear12

O is clamped to 4097 to 62 x 4096 (1 + 2^-12 to 62 samples), so all four taps stay in the window, and CLAMP_COUNT
counts every clamped channel position. Below 2 samples the taps x[k - 1] and x[k] are needed, and x[k] is being
written in the same cycle, which is why the written-word substitution of the window store exists. With m_off = O >> 12 and f = O & 4095, the tap index is m = k - m_off and mu = 0 when f = 0, and
otherwise m = k - m_off - 1 and mu = 4096 - f.

Scan boundaries
~~~~~~~~~~~~~~~

Let input frame K produce an output scan-start frame. Because D is at least 2, this is known when beat 0 of input
frame K - 2 is accepted. From that acceptance the active set is updated from the staged set one coefficient a core
cycle in register order (a_1, b_1, a_2, ... b_8). Coefficient i takes its staged value as it stands i cycles after
the acceptance, clamps it to plus or minus COEF_LIMIT and moves toward the result by at most COEF_STEP, with
COEF_STEP and COEF_LIMIT as they stand at the acceptance. The limit acts on the target and not on the moved value,
so a move never exceeds COEF_STEP, also after COEF_LIMIT is lowered below an active value. A value staged after its
coefficient's turn waits for the next scan start. From release 1.4, STEP_CLAMPS counts each coefficient whose move
COEF_STEP limited there. ZPD_FRAME takes the offset that the metrology front end measured in the previous scan at
the same point, and keeps its value when there is no pending offset. The harmonic sum for frame K is formed after
this point, two frames ahead of use, and is ready before beat 0 of frame K can be accepted.

The coefficients of a scan therefore change only at its first output frame, and the last D output frames of a scan,
which leave while the next input scan has begun, still use that scan's set, phase and ZPD offset.

Metrology front end
-------------------

The front end receives the laser's I/Q pair and turns it into fringe phase:

.. code-block:: text

   I' = sat16(((I - I_OFFSET) * I_GAIN) >>> 14)           I_GAIN in Q2.14, likewise for Q

The arctangent is a vectoring CORDIC on x = I', y = Q' with 18-bit internal values. If x < 0, x and y are negated
and z starts at 0x8000, else at 0. For i = 0 to 13, if y >= 0 then x += y >>> i, y -= x >>> i, z += A[i], with x and
y both from the values before the step, otherwise the signs are reversed. A[i] = round(atan(2^-i) / 2 pi x 65536),
and the phase is z mod 2^16 in turns.

Successive phases are unwrapped: d = phi - phi_prev taken as a signed 16-bit value, U = U + d, with U a signed 32-bit
phase in units of 2^-16 fringe. The first pair after a core reset only sets phi_prev.

The phase alone gives no origin, so the host programs ZPD_START, the phase of the scan-start frame relative to ZPD.
At the acceptance of beat 0 of each input scan-start frame, U is loaded with ZPD_START. The load travels with the
pairs through the front end's 20-cycle pipeline and takes ZPD_START as it stands 20 cycles after that acceptance, so
a ZPD_START write that lands up to 19 cycles after the acceptance reaches that scan. The ZPD marker is the first
pair of the scan after which U changes sign, that is, after which bit 31 of U changes. At the marker the measured
ZPD offset is the index, within the scan, of the latest input frame whose beat 0 was accepted before the pair (the
scan-start frame has index 0). The offset is exact only while the sample input is not held off, because a stalled
sample stream no longer marks time. The measured offset becomes the shear term's n_zpd at the next output scan
start.

The front end takes 20 cycles from a pair to its phase. A marker on a pair taken fewer than 20 cycles before the
acceptance of the next scan start's beat 0, or at it, still updates ZPD_MEASURED, but it is not in the offset that
the next scan takes, and two scan starts within 20 cycles give no offset. Scans are far longer, and the ZPD lies
near the middle of a scan.

Ghost fit
---------

The spectral block returns 256 ghost bins a scan (64 bits each, re in 31:0, im in 63:32). They are written into the
bins macro as two words a bin (re at word 2i, im at 2i + 1), so ``ghost_in_ready`` admits at most one bin every two
cycles. A set ends with ``ghost_in_last``. A set of other than 256 bins is discarded and counted in GHOST_DISCARDS,
and bins beyond the 256th are not written. CONTROL.FIT_ENABLE is read when a set completes, and the fit runs only
when it is set, which the host does after loading the templates.

The template memory holds 16 templates of 16 complex entries (re in 15:0, im in 31:16), template t at words 16t to
16t + 15. Harmonic h uses template 2(h - 1) as its cosine template C and 2(h - 1) + 1 as its sine template S, and owns
bins 32(h - 1) to 32(h - 1) + 31. Entry i mod 16 of a template applies to bin i of the harmonic. With g the bins and
sums over the 32 bins:

.. code-block:: text

   A11 = sum(C.re^2 + C.im^2)     A22 = sum(S.re^2 + S.im^2)     A12 = sum(C.re S.re + C.im S.im)
   b1  = sum(C.re g.re + C.im g.im)                              b2  = sum(S.re g.re + S.im g.im)
   A'  = A >>> 8                  b'  = sat32(b >>> GHOST_SHIFT)
   det = A11' A22' - A12'^2
   qa  = sat18(trunc((A22' b1' - A12' b2') / det))
   qb  = sat18(trunc((A11' b2' - A12' b1') / det))
   da  = clamp((qa * gain) >>> 15, -COEF_STEP, +COEF_STEP)        db likewise

The staged coefficient becomes the active one plus the correction, clamped to plus or minus COEF_LIMIT. A harmonic
with det <= 0 is not written, so it keeps its staged values, and counts in FIT_SKIPS. One divider serves all sixteen
divisions, and one adder and clamp stage the result. The fit ends with 16 staging edges, one coefficient an edge in
register order (a_1, b_1, a_2, ... b_8), and FIT_COUNT counts the fit at the last of them. The first staging edge
comes 8 (500 + 2 GHOST_SHIFT) + 8 cycles after the edge that accepts the last bin, so a fit takes at most 5,031
cycles.

Loop stability
~~~~~~~~~~~~~~

The last output frames of scan n leave D frames into scan n + 1, so the bins of scan n reach the block during scan
n + 1 and can only update scan n + 2. The correction is measured with the coefficients of scan n and added to those
of scan n + 1, which gives x[n + 2] = x[n + 1] + g (t - x[n]) for a coefficient x with target t and gain g. The poles
are the roots of z^2 - z + g, which lie on the unit circle at g = 1, so a gain of 1 oscillates with a period of six
scans. The hardware stores LOOP_GAIN saturated at 0x4000 (g = 0.5), where the poles have a magnitude of 0.71. The loop
is stable for a return delay of one scan. A longer return delay is outside this specification.

Register port and clock crossing
--------------------------------

``reg_req`` and ``reg_ack`` form a four-phase handshake on ``reg_clk``. The port holds the address and write data and
sends a request toggle through a synchronizer into the ``clk`` domain, where the register file and the memories are.
The access is executed there, and read data and a completion toggle return the same way. The held address, write
data and read data have no reset and are used only while their toggle says they are stable.

A toggle handshake with two resets can see a false toggle when only one side is reset. Each side therefore
synchronizes the other side's reset level through a plain two-flip-flop synchronizer. While the other side is seen in
reset, or the side itself is in reset, the side takes no strobe and its last-seen toggle follows the synchronized
toggle, so no edge is seen when the resets end. The toggle paths are four flip-flops long and the reset-level paths
two, so the block always arrives before a toggle change that a reset causes. An asynchronous clear of the running
side's crossing registers is never used, because it could strobe the register file between edges.

Resets
------

A core reset (``rst_n``) alone returns every ``clk``-domain register to its reset value: configuration,
coefficients, counters, pipelines and the FIFO. Memories keep their contents. While it lasts, ``sample_in_ready``,
``ghost_in_ready`` and ``sample_out_valid`` are 0 and register accesses wait. Afterwards the sample input drops
beats until the next ``sample_in_frame_start``, the harmonic phase and the frame index within a scan wait for the
next scan start, U is unwrapped from 0 from the first pair after the reset, the first 63 input frames give zero
samples, and the ghost input drops bins up to and including the next ``ghost_in_last``. A register request that was
pending when the core reset is retried once the core leaves reset and then acknowledged once. Any earlier effect of
it was undone by the reset.

A register-port reset (``reg_rst_n``) alone resets only the ``reg_clk`` side. Core state and traffic continue. A
request in progress when it falls may or may not take effect, and ``reg_ack`` stays 0 until both domains are out of
reset.

Each reset, alone or with the other, must be held for at least 200 ns (four ``reg_clk`` cycles, which also covers
four ``clk`` cycles). That lets the two-stage reset synchronizers and the reset-level synchronizers of the crossing
see it, and lets the crossing's last-seen toggles follow their toggles, on both clocks. The core pipelines are
cleared asynchronously and need no extra length.

Scan and clock gating
---------------------

Every flip-flop is a mux-D scan flop. There are eight chains, seven in the ``clk`` domain and one in the ``reg_clk``
domain, so no chain crosses a domain and no lockup latch is needed. Chains are balanced and stitched by location after
global placement, and none ends on the first stage of a synchronizer. Scan ports are declared in the RTL with
``scan_out`` tied low until the chains are stitched.

Clock gates use ``sdlclkp`` with SCE on ``scan_en``. There is a gate for each lane's pipeline, one for each
coefficient bank, one on the ghost fit's datapath and one on the metrology pipeline. Each enable covers every cycle in
which its registers must load. A lane's gate opens on the sample input's registered lane selects, not on an accepted
beat, because the gates are clocked earlier than the registers and the sample inputs arrive 6.0 ns into the cycle.

The reset synchronizers select the raw reset pin in test mode through a kit mux cell, so that synthesis cannot merge
the select into the flops' own reset and bring the raw pin onto the reset net in function mode.

The registers that drive SRAM select and write-enable pins take a synchronous reset, so that a reset never moves them
between clock edges.

Timing constraints
------------------

Constraints are arranged by clock and interface, one SDC for each mode, and a flow SDC that leaves ``scan_en`` and
``test_mode`` free so that shift paths get hold repair. Both modes hold ``scan_en``, and in test it changes one 40 ns
shift clock period ahead of the next edge, so the flow bounds its paths by that period with the scan ports' 16 ns
outside. Setup is signed off at ss_100C_1v60 with maximum RC and hold
at ff_n40C_1v95 with minimum RC, with 360 ps of setup and 50 ps of hold uncertainty in both modes.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Clock
     - External delay
   * - sample input (``sample_in_*``)
     - ``clk``
     - 6.0 ns
   * - metrology (``metrology_*``)
     - ``clk``
     - 5.4 ns
   * - ghost bins (``ghost_in_*``)
     - ``clk``
     - 4.8 ns
   * - corrected output (``sample_out_*``)
     - ``clk``
     - 4.8 ns
   * - register port
     - ``reg_clk``
     - 22 ns
   * - scan ports
     - both
     - 40% of the 40 ns shift period

The same delay applies to both directions of an interface. The register port's outputs take its 22 ns input budget,
since the requirements give only the input. Every input is driven by ``sky130_fd_sc_hd__buf_2`` and every output
loads 10 fF.

The end-of-life derate applies in every mode and corner: a late cell derate of 1.113 (5% OCV and 6% aging) and an
early one of 0.95, nets plus and minus 5%. The SRAM macros have only a typical view, so their instances take 1.166
late and 0.90 early. A typical view understates a slow corner by far more than 10%, so at the slow corner the SRAM
late derate is further multiplied by the typical-to-slow delay ratio measured on kit cells, and the macro's setup
checks are scaled alike. At the fast corner the early derate is multiplied by the typical-to-fast ratio for hold.
The ratios come from the kit's Liberty files and are given with the constraints.

The transition limit is 0.75 ns on data and 0.40 ns on clock paths. The SRAM Liberty limits the address and mask
pins (``addr0``, ``addr1``, ``wmask0``) to 0.04 ns, which no cell meets at the slow corner, and sets no limit on the
select pins (``csb0``, ``csb1``, ``web0``). The project holds all six to 0.10 ns. The flow reads a run-time copy of
that Liberty with this limit on those pins, and each pin is driven by a register or a buffer at the macro. The timer
takes no transition limit on a single pin, so the 0.10 ns is not in the SDC, and sign-off, which lists the pins as
macro pins, holds them only to the SDC's 0.75 ns. An own sign-off script (``make check-macro-pins``) reads the slew
at each of these pins of the eight macros at every corner and mode of the final layout, on extracted parasitics, and
fails above 0.10 ns.

The register crossing and the reset inputs are bounded by ``set_max_delay -ignore_clock_latency`` of one core period
(12.0 ns), with hold cut.

Floorplan
---------

Outline
~~~~~~~

The outline is an L whose bounding box is 1.6:1, with the spectral block filling its southeast quarter (the notch).
Standard cells take 46% of the core area that the macros leave free. The planned figures are:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - standard-cell area
     - 37,000 cells at about 13.5 um2
     - 0.50 mm2
   * - free core area
     - 0.50 / 0.46
     - 1.09 mm2
   * - macro area
     - 7 x 683.1 x 416.5 um + 479.8 x 397.5 um
     - 2.18 mm2
   * - L area
     - free area + macros
     - 3.27 mm2
   * - bounding box
     - L area / 0.75, at 1.6:1
     - 4.36 mm2, 2,641 x 1,651 um
   * - notch
     - half of each side
     - 1,320 x 825 um

The outline is corrected to the cell area that synthesis measures. The frozen RTL synthesized to 0.527 mm2, which
set the locked goal of a 4.557 mm2 bounding box (the 46% outline was given as 2,701.2 x 1,688.2 um, whose
product is 4.560 mm2, with a core L of 3.331 mm2; the goal stands as locked). Synthesis reads the layout's transition aim, and at 0.70 ns it gives 0.518 mm2 (49,119 cells), whose 46%
outline is 2,692.5 x 1,682.8 um. The macros fill two thirds of that L, and the quarter is narrower than two
512x32 macros side by side in either orientation.

Arrangements in the L
~~~~~~~~~~~~~~~~~~~~~

Inside its 10 um margin the L at the 46% outline has three parts: the band north of the notch, 2,677 um long and
823 um high; the block west of the notch, 1,328 um wide and 842 um high; and the west part, which spans both at
their full height of 1,665 um. A 512x32 macro is 683.1 x 416.5 um and the template macro 479.8 x 397.5 um. Each macro
also needs the routing room of its sides (next section), 55 um across a turned macro's long sides and 48 um across
its short ones, and up to 7 um a side for the snap to the grid.

* The band and the block each take one row of macros, since two unturned rows need 833 um before any room.
* A column over the west part's full height takes two turned macros (1,366 um) or three unturned ones (1,250 um).
* Rows alone hold the eight macros only if the band takes six turned macros (2,499 um of its 2,677) or the block
  three (1,231 um of its 1,328 with the template macro), which leaves 30 and 32 um of room a macro.
* Three unturned macros in a column at the west edge take 751 um with the input strip and their short rooms. The
  band east of the column then takes four turned macros and the block one, which is eight. At this outline the
  band has 1,926 um for four macros of 1,666 um, their snap and the register port's 60 um gap, which leaves 36 um
  of read and write room a macro against the 55 um that they need.
* A single column of two turned macros leaves the band room for five turned macros and the block for two, which
  is seven with the column.
* Three unturned and two turned macros in two columns leave about 1,440 um of band east of them, which takes two
  turned macros and the turned template macro with a few um to spare, and only with no gap for the register port
  or without the snap room across.

So no arrangement holds the eight macros at the 46% outline with the rooms that their pins need and the 7 um of
snap room that the search keeps on every side, whichever way the units are assigned to the places. A macro moves by
up to 7 um upright in the snap but only by one site across, so that room is not needed on a turned macro's long
sides, and without it and without the input strip the column arrangement fits the locked outline (2,697.4 x
1,686.4 um, 4.549 mm2). That and three outlines between it and the chosen one were placed and globally routed: at
4.549 mm2 global routing closed but a path in lane 2 missed by 2.7 ns at ss on a detoured net, at 4.573 and
4.696 mm2 global routing overflowed, and at 4.622 mm2 setup missed by 4.9 ns. Three more attempts at 4.549 mm2 (runs
q1 to q3) found the limit there: the band's south edge, which every net between the band's macros and the logic
south of them must cross, has 860 tracks through its five openings as the global router counts them, and 1,132 to
1,158 routed nets of the lanes, the output queue, the register port and lane 0's channel must cross it (runs q1
and q2). That edge is not the only limit: at 4.622 mm2 global routing closed and setup missed by 4.9 ns, while at
4.696 mm2 it overflowed at the block's edge. Moving pins, gaps and blockages moved
the overflow from one opening to the next. The release keeps the snap room and the strip. The floorplan script searches each arrangement for its smallest legal outline at 1.6:1 and prints the
table below, with 30 um of read room and the snap room on every side.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Places
     - Smallest legal outline
     - Bounding box
   * - architecture (three rows in the west wing)
     - ghost band in the south, lane 0 turned in the middle, lane 1 unturned along the north edge, lane 2 turned at
       the band's east end
     - 2,733.3 x 1,710.9 um
     - 4.676 mm2
   * - column
     - templates and lane 0 in the west column, bins against the notch's west-facing edge, lanes 1 and 2 as turned
       pairs along the band
     - 2,781.2 x 1,740.8 um
     - 4.841 mm2
   * - split
     - lane 0 and one of lane 1's macros in the west column, bins against the notch, the other lane 1 macro, the
       templates and lane 2 along the band
     - 2,762.8 x 1,727.2 um
     - 4.772 mm2
   * - column with the bins
     - bins and lane 0 in the west column, templates against the notch, lanes 1 and 2 along the band
     - 2,781.2 x 1,740.8 um
     - 4.841 mm2

The three-row arrangement is legal at the smallest outline, but its two horizontal channels carry every signal
between the west wing and the rest of the L, and below 104 um each they overflowed global routing (758 nets for 543
tracks at 82 and 88 um, run a3). At 104 um the outline is 5.310 mm2 (flow run r22). The column arrangement carries
the west part's traffic through the west column's two channels, which the column's spare height widens to over
200 um each, and along the band's south side. With these rooms the smallest legal outline is 4.676 mm2, for the
three-row arrangement, which does not route below 5.310 mm2; without the snap room across it is 4.549 mm2, for the
column. The split arrangement is legal at 4.772 mm2 but overflowed global routing twice, and the column is the
smallest outline that routed and timed, at 4.841 mm2, which the release keeps (the run record *Outline recovery*
gives each attempt).

Routing room by macro side
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each side of a 512x32 macro carries mainly one kind of pin, and the room beside it follows from those pins alone.
The lane's interpolation logic does not belong in that room: given 80 um, it filled the channel between a lane's read
sides (174 um) and drew the lane's traffic into it.

.. list-table::
   :header-rows: 1

   * - Side, in the macro's own view
     - Pins
     - Room
   * - north (read side)
     - ``dout1`` (32), two read address bits, ``clk1``
     - 30 um: the 32 capture registers in one row (2.7 um) along an unturned macro or one column (9.7 um) along a
       turned one, 4 um of row halo, and the 32 read-data nets along the side at about 2.4 free tracks an um on
       met2 and met4 (13 um)
   * - south (write side)
     - ``din0`` (32), ``wmask0`` (4), two write and two read address bits (``dout0`` is unused)
     - 25 um: 36 data and mask nets (15 um of tracks) and the row halo
   * - west and east (short sides)
     - seven write address bits, ``csb0``, ``web0`` and ``clk0``, or five read address bits and ``csb1``
     - 24 um
   * - register port gap
     - the 104 pins of the register port, clocks, resets and test ports on the north edge at 0.92 um
     - 60 um between lanes 1 and 2, which with their write rooms and snap leaves 124 um for 96 um of pins
   * - input strip
     - sample and metrology inputs (101 pins) on the west edge
     - 20 um between the edge and the west column's short rooms

The 256x32 template macro has the same sides, except that its ``clk0`` is on the write side. Two facing sides leave
the sum of their rooms between them, so two short sides are 48 um apart and a lane's two read sides 60 um, and a
side against the core edge keeps its own room. The core stands 10 um inside the die, and each macro is then moved
onto the grid that its supply pins and routing need (turned macros to the met5 strap pairs, unturned ones to a 6.9 um
grid at their top edge), by up to 7 um, which the outline search allows for.

Macro arrangement and regions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - west column
     - template macro in the southwest corner, lane 0's two macros above it, unturned, read sides facing; the
       column's spare height widens its two channels to about 200 um each
   * - west strip
     - input register and beat routing in the channel between lane 0's macros, beside their pins
   * - against the notch's west-facing edge
     - bins macro, turned, read side facing west, write side facing its pins on the notch
   * - block between the column and the bins
     - ghost fit, timing model and metrology, placed freely between their units
   * - along the north edge
     - lanes 1 and 2, each a turned pair with its read sides facing across 60 um, 60 um apart
   * - south of the band, over the notch
     - the lanes' interpolation logic and the output queue, placed freely
   * - beside each read side
     - the macro's capture registers, in a placement region along the read pins
   * - notch's north-facing edge, at its inner corner
     - output register, in a placement region at its pins
   * - under the north edge between lanes 1 and 2
     - register port, in a placement region at its pins

The macros stand as follows in the chosen outline of 2,781.2 x 1,740.8 um (lower left corner of the placed macro,
DEF orientation).

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - x, y (um)
   * - ``u_ghost.u_templates.u_macro`` (256x32)
     - R0
     - 61.18, 44.90
   * - ``u_ghost.u_bins.u_macro``
     - R90
     - 931.96, 40.95
   * - ``u_lane_0.u_macro_a.u_macro``
     - R0
     - 61.18, 646.86
   * - ``u_lane_0.u_macro_b.u_macro``
     - MX
     - 61.18, 1,281.66
   * - ``u_lane_1.u_macro_a.u_macro``
     - R270
     - 807.30, 1,020.15
   * - ``u_lane_1.u_macro_b.u_macro``
     - R90
     - 1,297.66, 1,020.15
   * - ``u_lane_2.u_macro_a.u_macro``
     - R270
     - 1,838.16, 1,020.15
   * - ``u_lane_2.u_macro_b.u_macro``
     - R90
     - 2,328.98, 1,020.15

A placement region is closed to every cell that it does not hold, so each is sized to its cells at 45% of its rows
and anchored at its pins. The regions hold the cells during global placement and are removed before the repairs
and the clock tree, whose new cells belong to no region. The lanes' interpolation logic, the timing model, the
output queue, the register file and the metrology front end have no region, and the placer puts them between the
units they connect. A region for a whole lane filled its channel and overflowed 42% of the die (run a6), and a
region for the whole register port under the north edge drew the register file's fields through the gap between
lanes 1 and 2 (run a1).

The notch carries hard placement and routing blockages on every layer, and the routing room beside each write and
short side carries a soft placement blockage.

Pins
~~~~

Sample and metrology inputs are on the west edge, across the channel between lane 0's macros, where their nets
cross the west column. The register port, ``reg_clk``, the resets and the test ports are on the north edge between
lanes 1 and 2, the corrected output on the notch's north-facing edge at its inner corner and the ghost bins on the notch's
west-facing edge beside the bins macro. The ``clk`` pin sits in the channel between lane 1's two macros, near the
middle of the band.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

Signals route on met1 to met4. The power grid is met1 rails, met4 straps and met5 straps, with the block's supply
pins on met5, and no grid enters the notch. A macro's supply pins are met4 stripes along its two short edges. On an
unturned macro the horizontal met5 straps cross them. On a turned macro they lie parallel to met5, so each turned
macro gets its own met5 pair laid along one pair of stripes, and its position is snapped so that the pair lands on
them.

Static IR drop is limited to 2% a rail. The sign-off estimate takes each macro's Liberty clock energy (13.8 pJ an edge,
about 4.6 mW at full rate) and adds the 5 mW of the requirements, so the straps are sized for about 9.6 mW a macro.
The logic takes about 76 mW over 1.35 mm2, or 0.056 W/mm2, which at four times the average density and 1.60 V is
0.14 uA an um2. A met1 rail (0.48 um wide, about 0.26 ohm an um) serves a 2.72 um strip of cells, so it carries
0.38 uA an um, and between two met4 straps a pitch p apart it drops 0.38 uA x 0.26 ohm x p^2 / 8 at its middle.
A quarter of the budget (8 mV) allows p up to about 800 um, and the met5 straps and the vias take the rest of the
budget with a wide margin (sign-off read 0.048% on the grid of 27.14 um, run sf11).

So the met4 pitch follows from the channels and not from IR. The rows of every channel must cross a strap of each
supply. Between macros the narrowest channels with rows are about 63 um (a write room, a short room and the snap),
so the met4 straps stand 54.28 um apart, twice the kit's pitch. The rooms against the core's edges are narrower
(26 to 51 um), and there the grid adds a strap along the core's edge. Each strap with its spacing takes about three of met4's tracks
(0.92 um apart), and its via stacks to the rails cut about four of met2's (0.46 um) at every rail, so the grid of
27.14 um took about 20% of met4's tracks and 14% of met2's in every channel, and the grid of 54.28 um takes 10%
and 7%. The met5 straps carry no signal and keep
their pitch of 27.2 um.

Clock tree
----------

The ``clk`` tree is built by the flow's own script from a buffer at the pin down to the leaves, and ``reg_clk``
has a small tree of its own near the register port, built by the tree builder.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Place and loads
   * - pin buffer
     - ``clkbuf_16``
     - at the ``clk`` pin, the port's only load
   * - head
     - ``clkbuf_16``
     - within 20 um of the ``clk`` pin, one for each half
   * - first halving
     - ``clkinv_16``
     - at the branch point of its loads, driven by the half's head
   * - second and third halvings
     - ``clkinv_16``
     - at the branch point of their loads, split so that no inverter drives more than six loads or loads over
       800 um apart
   * - repeaters
     - ``clkinv_16``
     - in equal steps along any trunk branch longer than 1,000 um, shared by the loads of one net whose steps lie
       within 100 um of each other, and at the middle of the longest branch of a net with more than 1,300 um of
       wire
   * - tap, or clock gate
     - ``clkinv_16``, or ``sdlclkp_4``
     - one tap for each of the 64 clusters of the sixth halving, split over 300 um; gates copied for every 64
       registers within 150 um and hung where the taps are, with a ``clkinv_8`` ahead of a gate whose clock input
       is inverted
   * - leaf
     - ``clkinv_8`` where the leaf's input is inverted, else ``clkbuf_16``; behind a gate, a copy of the gate
     - up to 24 registers within 120 um; a gate's copies stand in its leaves' places and share its inverter
   * - twins
     - as the cell they copy
     - a trunk inverter whose loads see over 0.30 ns on placement estimates at ss, a leaf over 0.20 ns at its
       largest size, and a clock gate over 0.17 ns, each take half their loads onto a copy; a head's copy
       stands beside it at the pin
   * - delay cells
     - ``clkdlybuf4s*_2``, ``clkbuf_4``, ``clkbuf_2``
     - at the highest point of the tree below which every register is early

The sinks are halved by their distance along the channels, and distances are measured round the macros, so that
no macro lies between a driver and its loads. Each inverter of the trunk stands at the branch point of its loads:
among the free points from which the path from the pin to each load goes least out of its way (within 60 um),
the one nearest to the farthest load. A position at the mean of the loads, which the tree first used, fell inside
a macro for some parts, and the nearest free point then lay at the die's edge, up to 900 um back from the loads.
Each SRAM clock pin gets a driver at the pin, fed from the input of the nearest leaf, and an inverter where that
leaf is one. The trunk nets above the leaves use a rule of double width and double spacing on met3 and met4.

Every register and macro sees ``clk`` upright. The number of inverters from the port to a clock gate or a leaf
depends on the repeaters of its branch, so the script counts them: a gate whose input is inverted gets its own
``clkinv_8``, which also drives the gate's copies, and a leaf whose input is inverted becomes a ``clkinv_8``, while
the others stay ``clkbuf_16``. The
script stops if any leaf would then drive its registers with an inverted clock.

The clock-pin slew at the typical corner is held to 150 ps by sign-off, which is about 0.23 ns at the slow corner.
A leaf with 24 registers and 200 um of wire gives 0.17 to 0.19 ns at the slow corner, and a register more than 120 um from
its group gets a leaf of its own. Every other pin of the tree is held to 0.40 ns at every corner. Routed trunk nets
carry 10 to 40% more capacitance than their placement estimates, so trunk nets are built to 0.30 ns on the
estimates, and a net with more than 1,300 um of wire is split.

Insertion delay at the slow corner follows from the number of cells from the port to a register and the delay of
each at ss_100C_1v60 with the 1.113 late derate. From the kit's Liberty, an inverter stage is much faster than a
buffer stage with the same load: at an input slew of 0.2 ns and a load of 0.2 pF, ``clkinv_16`` takes 0.27 ns where
``buf_16`` takes 0.43 ns and ``clkbuf_16`` 0.48 ns, since a buffer is two stages with a small first one. The trunk is
therefore built of inverters, and only the first stage is a buffer. The ``clk`` port has a ``buf_2`` driving cell,
which took 0.275 ns to charge the 0.041 pF input of an inverting root and passed the clock on at 0.36 ns of slew.
A ``clkbuf_16`` has a fifth of that input, so each half's head is a ``clkbuf_16`` on the port's own net, which
keeps the parity of the root and inverting head that it replaces and takes one stage off every branch. With the
heads, their copies and the delay cells ahead of early heads on the port's net, that net carried 0.023 to 0.057 pF
as the placement moved, and the heads' inputs saw 0.35 to 0.46 ns of slew at ss (runs r25 and e1). A pin buffer
is therefore the port's only load and drives the heads, which delays every branch alike. It is a ``clkbuf_16``
(0.007 pF): a ``clkbuf_8`` drove the heads' net of about 0.05 pF at 0.22 ns of slew, and the ``clkbuf_16``, at
0.14 ns, made the latest register 0.09 ns earlier (trials k2 and k7).

A register is six to nine cells from the port: the pin buffer, the head, the first-halving inverter, up to two
repeaters, the second and third halvings, and a tap and a leaf, or a gate's inverter and a copy of the gate. With trunk nets of 0.15 to 0.35 pF each
inverter stage takes 0.25 to 0.48 ns with the derate. On the west-column floorplan the clock pin sits in the
channel between lane 1's macros, near the middle of the band, and the farthest sinks (the template macro and the
ghost fit's gated registers in the south and southwest) are 2.0 to 2.4 mm away along the channels. With a gate
and a leaf buffer behind it the gated branches were the latest, since the two took 0.75 ns (0.88 ns with the gate's
inverter) where a tap and its leaf take about 0.56 ns, so each gate now drives its registers through copies of
itself, about 0.45 ns. In release 1.1 the latest register arrived at 3.15 ns on placement estimates and 3.44 ns
routed (run r25); with the copies and the pin buffer it arrives at 3.00 ns and 3.37 ns (run e3). Branches with two
repeaters were then the latest (3.00 ns at the median without delay cells, against 2.51 ns with one repeater), so
repeaters now stand every 1,000 um rather than every 800 um, and trunk nets are split over 1,300 um rather than
1,000 um; with that and the ``clkbuf_16`` at the pin the latest register arrives at 2.85 ns on placement estimates
and 3.13 ns routed (trial k9, release run r29). The buffer tree of the earlier layouts, with 0.4 to 0.6 ns a stage,
put the latest register at 5.79 ns.

The tree aims at 3.15 ns of insertion at ss with the derates in the routed check, 0.35 ns inside the 3.5 ns limit,
since small changes of placement or of the tree's settings moved the latest branch by 0.04 to 0.35 ns (runs y1 to
y3, z0 to z2, h2 to h10). Release 1.2 reached 3.37 ns on its placement (run e3). Release 1.3 meets the aim on the
same placement at 3.126 ns (run r29), 0.374 ns inside the limit, with the latest register the latest without delay
cells too. On release 1.1's placement the same tree reaches 3.236 ns (trial k10), so the margin holds there at
0.264 ns but not at the aim, and two of its trunk pins passed the 0.40 ns slew limit; a new placement is therefore
taken only with the own clock scripts' result.

Skew is at most 0.6 ns with the macros' clock pins counted, measured as the spread of the latest arrivals at ss with
the derates and at the other corners without aging. Taps and gates that come early are evened out with delay cells:
a branch whose latest register is early by more than 1.5 times a cell's delay gets that cell, and the rest of the
gap is left to the next of up to six rounds. On placement estimates the aim is 0.20 ns under the latest register,
since branches evened out to the full aim ended up to 0.25 ns past it once routed (trial m18), and with an aim
0.08 ns under it the routed tree's latest register was 0.084 ns past the latest without delay cells (trial k0). A
delay cell that makes its branch later than the aim, or drives its load at more than 0.30 ns, is taken out again.
After routing, two more rounds on the extracted wires, at 1.5 and then 1.2 times a cell's delay, take up what
routing changed. They aim 0.08 ns under the flow's latest register, since the flow's extraction and sign-off's read
different branches as the latest, and rounds aimed at the flow's latest put the latest register 0.07 ns past the
latest without delay cells in sign-off's extraction (trial k7).

Reset and scan enable distribution
----------------------------------

The core reset reaches 3,233 asynchronous reset pins and synchronous reset gates across the whole die (registers
of the datapath pipelines take no reset). Left to the repairs it became a chain of buffers, up to 28 deep, and its
paths closed only with the synchronizer's clock branch set 0.2 ns early. The flow builds it as a tree after global
placement, ahead of the repairs, which then leave it alone.

The tree starts at the core reset synchronizer's test mux and takes the loads that the buffers and inverters
already on the net reached, each with the polarity that it saw. Loads that took the reset inverted (the four
synchronous reset gates of the SRAM select and write-enable registers) get an ``inv_4`` for each cluster of them,
which then hangs on the tree like any load. The loads are split into clusters of at most 32 within 150 um, each driven by a ``buf_8`` at its centroid,
and the levels above are split until no net carries more than 1,200 um of wire from its ``buf_16``. A branch longer
than 600 um gets ``buf_16`` repeaters in equal steps. The top buffer stands at the source. The tree has about 240 cells in seven levels and 4 ns from the mux to the
farthest load at ss, so the synchronizer's branch of the clock tree is evened out like every other.

``scan_en`` reaches 10,937 scan flops and the test enables of the clock gates and their copies. The same tree is
built for it from its port. The copies that the clock tree stage adds later join the leaf net of their original
gate, and a leaf net that they join is given back to the repairs, since the copies of one gate had taken a kept
leaf net to 6.5 ns of slew (run e2). Left to the
placer it took about 1,180 buffers sized for the core clock; the tree has about 710 cells in seven levels and
5.2 ns from the port at ss, within the shift period's bound, and uses about a quarter more wire (173 against
137 mm routed), since its clusters follow the loads' places and not the placer's paths.

Figures as built
----------------

Flow run r38 at commit 15556b7, with sign-off run sf30 and the own scripts on its layout, gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells
     - 49,119 at synthesis, 65,790 in the routed report with scan, clock tree, reset and scan enable trees and repair
   * - outline
     - 2,781.2 x 1,740.8 um, bounding box 4.841 mm2; cells at 53.8% of the free core
   * - setup at ss_100C_1v60 with the end-of-life derate
     - +0.260 ns
   * - hold at ff_n40C_1v95
     - +0.052 ns
   * - ``clk`` insertion at ss, tt, ff
     - 3.158 ns (2.848 ns without derates), 1.795 ns, 1.224 ns
   * - ``clk`` skew at ss, tt, ff
     - 0.473 ns, 0.298 ns, 0.219 ns
   * - clock-tree slew at ss
     - at most 0.362 ns; clock pins at most 0.221 ns (124.9 ps at tt)
   * - SRAM address, mask and select slew at ss
     - at most 0.085 ns
   * - static IR drop
     - 0.047% on VDD, 0.048% on VSS

Functional ECO 1
----------------

Release 1.4 is release 1.3 with one functional change, made as an ECO on release 1.3's routed database: the
STEP_CLAMPS counter at 0x0016 and ID revision 1.4 (*Order of events*, Registers, and the interface document's register
map). From release 1.5 the change stands in the RTL and the layout is built whole, so the ECO's patches, stage and
sign-off configuration (``eco/``, ``flow/eco.mk``, ``signoff/jsc_eco1.toml``) are outside the build and run at
commit afe0139. The rest of this section describes release 1.4's layout.

Logic
~~~~~

In the RTL, the timing model registers ``add_limited`` beside the step stage's ``add_change`` (the move was clamped
by COEF_STEP at a switch), and a saturating counter of the block's ``ghost_counter`` type counts ``add_valid`` and
``add_limited`` together, with the clear strobe from the register file winning. The register file gains the strobe
``clear_step_clamps`` and the read entry at 0x16, and its identifier constant reads 0x4A53_0104.

The ECO's cells come from a separate netlist of the change alone, synthesized from a module that holds exactly the new
logic: the comparator and ``add_limited``, the counter, the strobe and its address decode, and the read data
register's next state written as a change of the old next state. Writing the 32-bit saturating increment by hand
was not worth its risk, and synthesis maps the change with the kit's cells and the release's settings. The module is
synthesized for a third of the clock period, since its cells go into the gaps of a finished layout with longer wires
than synthesis assumes.

The read data change is exact in every state, not only in reachable ones, so sign-off's register-by-register
comparison can hold it. Both addresses lie in the low region, where the read data register loads on every held
access and the old read value of 0x0016 is zero. Each bit's new next state is the old one ORed with the counter bit
on a read of 0x0016, and bits 0 and 1 are masked and bit 2 set on a read of 0x0000.

Joins
~~~~~

The change's ports are joined by query to named registers of the start database: the step stage
(``u_timing.step_switch``, ``step_difference``, ``sweep_step``, ``add_valid``), the held access
(``u_registers.access_valid``, ``held_write``, ``held_address``), and the D pins of ``u_registers.u_file.access_rdata``,
whose old nets become the change's inputs. A new input reads the copy of its register's output (through buffers and
pairs of inverters) whose pins lie nearest, and within 300 um the one with the strongest driver, since the read data
path starts at the held address. The address decode reads the deepest copies of the held access, which the
release's buffers carry toward the read data. Registers take the RTL's names, and every other new cell, the
repair's too, an ``eco_step_clamps`` prefix.

Placement
~~~~~~~~~

Every start cell is locked while the new cells are legalized, and fill is taken out only within 40 um of the new
cells and put back after routing. Each read data bit's last gate stands at its register, since the old next state is
the block's latest path (a ``reg_clk`` to ``clk`` path bounded to 12 ns). The comparator and the other readers of
the step stage settle among its registers, and the address decode by the held access, so that only their own outputs
cross to the counter. The counter and the strobe are laid out round a site chosen from the routed wires: the place
nearest the read data registers whose wire within 50 um is no more than the median place's, clear of the macros and
their channels, which is (830, 870) um. New cells get one site of room on each side. A net of a new cell with a load
over 200 um away gets a ``buf_4`` at its driver.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

The new flops hang on the nearest ``clk`` leaf whose way from the port passes no clock gate, with at most eight new
pins a leaf and no leaf over 24 registers. The tree is not rebuilt. The counter's enable is a mux in the flop's D
path, not a clock gate, since a new gate would be a new branch of the tree with its own insertion, which the tree was
not balanced for, to save the clock power of 34 flops out of 10,964. Reset and scan enable pins join the nearest net
of the core reset tree and of the ``scan_en`` tree, eight new pins a net at most.

The new flops are scan flops, stitched in at the nearest links between two ``clk`` scan flops that are no
synchronizer stages, with at most half of them on one chain, so that the ``clk`` chains stay within the floorplan
check's balance. The ECO writes the chains' new lengths as its stitching record, which the scan flush reads.

Routing and repair
~~~~~~~~~~~~~~~~~~

The global router starts incrementally before the edits, and every net whose pins changed loses its wires: the new
nets, the read data's old next-state nets, the tapped copies, the tree nets with new pins and the scan links. Kept
nets (the reset tree) are released for the router and kept again. The router then repairs the change's paths on the
extracted wires with every start cell held in place and at its size, and every start net kept but those that the
change reads or drives; the tree nets stay kept. Clock trunks are held to their layers as in the release's route
stages, and a trunk net that the router still takes off them, as it routes the neighbours of each net again, is
routed again alone until the own trunk script passes. The release's route stage follows: li1 vias inside pins are
mended, fill goes back, and the router's own check must count no violation.

In release 1.4 (run r33, sign-off run sf22) the change adds 524 cells, against a first estimate of 400 that counted
neither its buffers nor the repair's cells, and the detailed router routes 2,602 nets again, since it rips up the
neighbours of each net that it routes. The
ECO's sign-off holds them to 600 and 3,000, and to no start cell moved, resized or removed.

Order of events
---------------

These rules settle what the sections above leave to the order of events. The reference model follows them.

Frames and scans
~~~~~~~~~~~~~~~~

The input frame count k counts frames begun in sync. The beat whose ``frame_start`` breaks sync starts no frame, and
its ``scan_start`` is ignored. Beats dropped while out of sync are not counted, so a break counts as one error. The
output scan index n and the frame index within an input scan start at the first scan start after a core reset, and
the ZPD marker is not armed before it.

At the acceptance of a beat 0 the steps are taken in this order: the pending ZPD offset is latched if the beat
starts a scan, the unwrapped phase is loaded (with ZPD_START as it stands 20 cycles later) and the marker re-armed,
the coefficients and ZPD_FRAME switch if frame k + 2 starts an output scan, and the positions of frame k + 2 are
then fixed. With D = 2 the pending offset latched at a scan start is used at the same edge. At every input scan
start the pending offset becomes the offset measured in the scan that ends, or none if that scan had no marker, and
it is cleared when the switch uses it.

Positions
~~~~~~~~~

Tau of frame k uses the active set and PHASE_STEP in effect at beat 0 of frame k - 2, after any switch there, and n,
the output scan-start flag and ZPD_FRAME are fixed at the same point with the D then in effect. SHEAR[c] is read when
the slot of channel c is taken, so a shear write takes effect at a slot boundary. CLAMP_COUNT counts every slot taken,
also in frames before the first scan and frames with k < 63, and not the slots that a short frame never takes.

Metrology
~~~~~~~~~

A pair taken at the same edge as a beat 0 that starts no scan belongs to the frame before it. A pair taken at the
acceptance of a scan-start beat 0 is applied after the load, so a marker on it is the new scan's, with offset 0. The
measured offset saturates at 65,535.

Ghost fit
~~~~~~~~~

Bins of a set that is later discarded are written to the bins memory as they arrive, up to 256. The set dropped
after a core reset is neither written nor counted in GHOST_DISCARDS. FIT_COUNT counts every fit, also one in which
every harmonic is skipped. The fit reads GHOST_SHIFT, LOOP_GAIN and COEF_STEP in the cycle in which it starts, so
every harmonic uses one value of each. Each coefficient's staging edge writes it from its active value and COEF_LIMIT
as they stand before that edge, so a coefficient switch during a fit is seen by that fit.

The switch of Scan boundaries and the staging both take one coefficient a cycle in register order, so a switch that
meets the staging treats every coefficient alike. With the switch's beat 0 accepted at edge t_a, coefficient i's
staged value is read as it stands after edge t_a + i and its new active value is written at edge t_a + i + 4. With
coefficient i staged at edge t_f + i, the switch therefore moves toward the fit's values when t_f <= t_a and toward
the values staged before the fit otherwise, and the fit adds its corrections to the switched active values when
t_a <= t_f - 5 and to the active values before the switch otherwise. A register write to a staged coefficient at or
after the edge at which the fit stages that coefficient stands, and one before it is replaced by the fit's value.

Registers
~~~~~~~~~

Bits outside a register's field are dropped before saturation, so BASE_DELAY takes the value of bits 5:0 clamped to 2
to 62, and LOOP_GAIN the smaller of bits 15:0 and 0x4000. Writes to staged coefficients are not clamped to
COEF_LIMIT, which applies when the set becomes active. When a counter is cleared in the same cycle as it counts, the
clear wins.

STEP_CLAMPS (from release 1.4) compares each coefficient's staged value, clamped to COEF_LIMIT, with its active
value as the update in Scan boundaries uses them, and counts one when they differ by more than COEF_STEP. Its counts
for a scan start land within 20 core cycles of that acceptance, so a read in that time may see part of them.
