SUMATRA-NLEQ specification
==========================

SUMATRA-NLEQ is the nonlinear channel equalizer of one demodulator channel of a
Ka-band gateway modem. It sits after carrier recovery and removes the AM/AM and
AM/PM distortion of the satellite amplifier from APSK carriers of up to
2.25 GBaud. It is a decision-directed memory-polynomial equalizer. Each output
symbol is a weighted sum of three odd orders (``x``, ``x·|x|²`` and ``x·|x|⁴``)
over a window of M symbols. The sum is sliced to the nearest constellation
point, and the error adapts the weights by partial-update LMS, one complex
coefficient per adapting beat.

Two polyphase lanes carry two symbols per clock cycle, so the block takes and
returns 2.25 Gsymbol/s at 1.125 GHz. It is one flat block in ASAP7 with about
50,000 placed standard cells and five SRAM macros. There is one clock (``clk``)
and one synchronous active-low reset (``rst_n``). The clock period is 888 ps,
the period of 1.125 GHz rounded down to a whole picosecond. The ports, the
configuration packets and the behaviour seen at the ports are given in the
interface description.

Units
-----

The window length M is the top-level parameter ``WINDOW``. It is 2 by default
and may be set to 1 (see Outline and size). The block has 3M complex
coefficients. Every unit is a module of its own, and the SRAMs and clock gates
are placed behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 20 24 8 48

   * - Unit
     - Module
     - Copies
     - Content
   * - Reset
     - ``nleq_reset``
     - 1
     - four registered copies of ``rst_n`` (``rst_q``)
   * - Input parser
     - ``nleq_input_parser``
     - 1
     - IN and P registers, configuration decoder, lane split, switch spacing
   * - Configuration pipeline
     - ``nleq_config_pipe``
     - 1
     - carries each configuration word to the stage where it acts
   * - Basis generator
     - ``nleq_basis``
     - 2
     - stages B1 to B6
   * - Window
     - ``nleq_window``
     - 1
     - W registers, previous-beat register and flag, history write
   * - Regressor history
     - ``nleq_history``
     - 1
     - two ``nleq_history_ram`` wrappers, one 64x64 two-port SRAM per lane
   * - Coefficient copy
     - ``nleq_coef_copy``
     - 2
     - 12-bit copies of the coefficients beside each combiner
   * - Combiner
     - ``nleq_combiner``
     - 2
     - stages C1 to C3
   * - Slicer and error
     - ``nleq_slicer``
     - 2
     - stages S1 to S3 and E
   * - Update engine
     - ``nleq_update``
     - 1
     - index k, history read, stages G1 to G3 and U, coefficient registers
   * - Context bank
     - ``nleq_context_bank``
     - 1
     - three ``nleq_context_ram`` wrappers (256x64 SRAMs), written flags,
       switch sequencing
   * - Output stage
     - ``nleq_output``
     - 1
     - readback pipeline, OUT register
   * - Clock gate
     - ``nleq_clock_gate``
     - per bank
     - wrapper of the kit's ``ICGx1_ASAP7_75t_L``

Number formats
--------------

Every value is an integer code, and a code with LSB 2^-f stands for the code
times 2^-f. Every narrowing rounds half up and then saturates, using these
operators:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Operator
     - Definition
   * - ``rhu(v, n)``
     - ``floor((v + 2^(n-1)) / 2^n)`` for n ≥ 1, and ``v`` for n = 0
       (an arithmetic shift right with the half added first)
   * - ``sat(v, w)``
     - ``v`` clamped to [-2^(w-1), 2^(w-1) - 1]
   * - ``usat(v, w)``
     - ``v`` clamped to [0, 2^w - 1]

The quantities of the datapath are listed below. Complex values have the
stated width in each of I and Q.

.. list-table::
   :header-rows: 1
   :widths: 26 14 10 14 36

   * - Quantity
     - Width
     - LSB
     - Range
     - Formed as
   * - input symbol ``x``
     - 10 signed
     - 2^-9
     - [-1, 1)
     - port
   * - envelope ``e2``
     - 10 unsigned
     - 2^-9
     - [0, 2)
     - ``usat(rhu(xI² + xQ², 9), 10)``
   * - envelope ``e4``
     - 10 unsigned
     - 2^-9
     - [0, 2)
     - ``usat(rhu(e2², 9), 10)``
   * - basis ``t1``
     - 10 signed
     - 2^-9
     - [-1, 1)
     - ``x``
   * - basis ``t3``
     - 10 signed
     - 2^-9
     - [-1, 1)
     - ``sat(rhu(xI·e2, 9), 10)``, same for Q
   * - basis ``t5``
     - 10 signed
     - 2^-9
     - [-1, 1)
     - ``sat(rhu(xI·e4, 9), 10)``, same for Q
   * - coefficient ``c``
     - 16 signed
     - 2^-14
     - [-2, 2)
     - ``sat(c + delta, 16)``, load or restore
   * - coefficient copy ``c12``
     - 12 signed
     - 2^-10
     - [-2, 2)
     - ``sat(rhu(c, 4), 12)``
   * - combiner sum ``acc``
     - full
     - 2^-19
     -
     - sum of products
   * - output ``y``
     - 12 signed
     - 2^-10
     - [-2, 2)
     - ``sat(rhu(acc, 9), 12)``
   * - decision ``d``
     - 12 signed
     - 2^-10
     - [-2, 2)
     - slicer or pilot point
   * - error ``e``
     - 12 signed
     - 2^-10
     - [-2, 2)
     - ``sat(d - y, 12)``
   * - lane product ``P``
     - full
     - 2^-19
     -
     - ``e·conj(r)``
   * - gradient ``g``
     - 24 signed
     - 2^-19
     -
     - ``P`` of lane 0 plus ``P`` of lane 1
   * - step ``delta``
     - 16 signed
     - 2^-14
     - [-2, 2)
     - ``sat(rhu(g, 5 + s), 16)``

Basis generator
~~~~~~~~~~~~~~~

Each lane has its own basis generator. The basis order index o is 0 for
``t1``, 1 for ``t3`` and 2 for ``t5``. Each product takes two stages, a
carry-save stage and an add, round and saturate stage, because a multiply, an
add and a saturate do not fit one LVT cycle at SS.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - B1
     - products ``xI·xI`` and ``xQ·xQ``
   * - B2
     - ``e2``
   * - B3
     - products ``xI·e2``, ``xQ·e2`` and ``e2·e2``
   * - B4
     - ``t3`` and ``e4``
   * - B5
     - products ``xI·e4`` and ``xQ·e4``
   * - B6
     - ``t5``

``x`` and ``t3`` are delayed alongside. The three terms of a lane form a 60-bit
history word: ``t1`` I in bits 9:0, ``t1`` Q in 19:10, ``t3`` I in 29:20,
``t3`` Q in 39:30, ``t5`` I in 49:40 and ``t5`` Q in 59:50. Bits 63:60 are
written 0.

Combiner and window
~~~~~~~~~~~~~~~~~~~

Coefficient j = 3m + o weights order o of tap m (m from 0 to M-1). The window
crosses lanes. For data beat n, with ``x0[n]`` and ``x1[n]`` the symbols of
lane 0 and lane 1, the taps are:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Lane
     - Tap 0
     - Tap 1 (M = 2 only)
   * - 0
     - ``x0[n]``
     - ``x1[n-1]``
   * - 1
     - ``x1[n]``
     - ``x0[n]``

``x1[n-1]`` is lane 1 of the previous data beat. Configuration words do not
count as beats. The previous-beat register that holds it is reset to zero, so
lane 0 takes a zero older tap for the first data beat after reset.

Each lane sums the products of its 12-bit coefficient copies and the basis
terms ``b`` of its taps::

   accI = sum over j of (c12I·bI - c12Q·bQ)
   accQ = sum over j of (c12I·bQ + c12Q·bI)
   y    = (sat(rhu(accI, 9), 12), sat(rhu(accQ, 9), 12))

The copies are ``c12 = (sat(rhu(cI, 4), 12), sat(rhu(cQ, 4), 12))`` of the
16-bit coefficients. The identity set has coefficient 0 at (16384, 0), which is
1.0, and every other coefficient at (0, 0). With the identity set, ``y`` is
twice ``x`` in codes, which is the same value. Each lane's copies sit beside
its multipliers and drive them with no register between.

Slicer and error
~~~~~~~~~~~~~~~~

Each lane slices its own ``y``. The modulation sets the rings in use.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Modulation (code)
     - Ring 0
     - Ring 1
     - Ring 2
   * - QPSK (0)
     - 4 points
     -
     -
   * - 8PSK (1)
     - 8 points
     -
     -
   * - 16APSK (2)
     - 4 points
     - 12 points
     -
   * - 32APSK (3)
     - 4 points
     - 12 points
     - 16 points

Stage S1 forms the squared magnitude and folds the point into the first octant:

* ``p16 = usat(rhu(yI² + yQ², 8), 16)``, LSB 2^-12
* ``a = |yI|``, ``b = |yQ|`` (12-bit unsigned), ``u = max(a, b)``,
  ``v = min(a, b)``, ``swap = (b > a)``
* signs ``sI = (yI < 0)`` and ``sQ = (yQ < 0)``

Stage S2 decides the ring and the folded angle index ``alpha`` in units of
7.5 degrees. The ring is 0 for QPSK and 8PSK. For 16APSK it is 1 if
``p16 ≥ T1`` and 0 otherwise. For 32APSK it is 2 if ``p16 ≥ T2``, else 1 if
``p16 ≥ T1``, else 0. The angle compares ``4096·v`` with a constant times
``u``:

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Points on the ring
     - ``alpha``
     - Folded angles
   * - 4
     - 6
     - 45°
   * - 8
     - 6 if ``4096·v ≥ 1697·u``, else 0
     - 0°, 45°
   * - 12
     - 6 if ``4096·v ≥ 2365·u``, else 2
     - 15°, 45°
   * - 16
     - 6 if ``4096·v ≥ 2737·u``, else 3 if ``4096·v ≥ 815·u``, else 0
     - 0°, 22.5°, 45°

The first-quadrant index is ``theta = swap ? 12 - alpha : alpha``.

Stage S3 forms the ideal point from the ring radius ``R`` of the chosen ring
and the table ``COS[i] = round(4096·cos(7.5°·i))``:

====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
i         0    1    2    3    4    5    6    7    8    9   10   11   12
COS[i] 4096 4061 3956 3784 3547 3250 2896 2493 2048 1567 1060  535    0
====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

::

   mI = min(rhu(R·COS[theta], 12), 2047)
   mQ = min(rhu(R·COS[12 - theta], 12), 2047)
   dI = sI ? -mI : mI
   dQ = sQ ? -mQ : mQ

When the pilot flag of the lane is set, ``d`` is the pilot point (PI, PQ)
instead. Stage E forms ``e = (sat(dI - yI, 12), sat(dQ - yQ, 12))``.

The ring radii R0 to R2 are 12-bit unsigned with LSB 2^-10. The thresholds are
16-bit unsigned with LSB 2^-12 in ``|y|²``. T0 is stored and never used. The
pilot point is 12-bit signed with LSB 2^-10.

Gradient and update
~~~~~~~~~~~~~~~~~~~

An adapting beat updates one coefficient, k, with the errors of both lanes.
The regressors ``r0`` (lane 0) and ``r1`` (lane 1) are the order-o basis terms
of the taps that coefficient k = 3m + o weights:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Tap m
     - ``r0``
     - ``r1``
   * - 0
     - ``x0[n]``
     - ``x1[n]``
   * - 1
     - ``x1[n-1]``
     - ``x0[n]``

::

   G1:  PI = eI·rI + eQ·rQ,  PQ = eQ·rI - eI·rQ         per lane
   G2:  g = P(lane 0) + P(lane 1)
   G3:  delta = (sat(rhu(gI, 5 + s), 16), sat(rhu(gQ, 5 + s), 16))
   U:   c_k = (sat(cI + deltaI, 16), sat(cQ + deltaQ, 16))

The shift by 5 brings the gradient to the coefficient LSB, and s (0 to 15)
sets the step size 2^-s.

Pipeline
--------

A word sampled at the port at rising edge e with ``s_axis_tvalid`` high is
captured into IN at edge e. Every later stage register is captured at a fixed
edge after it, whatever else is in the pipeline, and a beat can enter every
cycle. Full-load throughput is therefore 2 symbols per cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 12 60 18

   * - Stage
     - Edge
     - Work
     - Loop cycle
   * - IN
     - e
     - input register
     -
   * - P
     - e+1
     - parse, configuration decode, SRAM read address of a switch
     -
   * - B1 to B6
     - e+2 to e+7
     - basis generator
     -
   * - W
     - e+8
     - window registers, history write, index k, 12-bit copies load
     - 1 (copy load)
   * - C1
     - e+9
     - complex products of copies and basis in carry-save form
     - 2
   * - C2
     - e+10
     - carry-save sum of the 3M products of each lane
     - 3
   * - C3
     - e+11
     - carry-propagate add, round and saturate to ``y``
     - 4
   * - OUT
     - e+12
     - output register (``m_axis_*``)
     -
   * - S1
     - e+12
     - squared magnitude, octant fold
     - 5
   * - S2
     - e+13
     - ring and angle decision
     - 6
   * - S3
     - e+14
     - ideal point, pilot substitution, history read address
     - 7
   * - E
     - e+15
     - error, history data registered beside the macros
     - 8
   * - G1
     - e+16
     - error times conjugate regressor per lane, carry-save form
     - 9
   * - G2
     - e+17
     - lane sum, carry-propagate add
     - 10
   * - G3
     - e+18
     - step shift, rounding to 16 bits, early read of ``c_k``
     - 11
   * - U
     - e+19
     - saturating accumulate, coefficient k written
     - 12

The adaptation loop runs from a coefficient register through the 12-bit copy,
the combiner, the slicer, the error and the gradient back to that register. It
takes 12 cycles, within the bound of 14. An update written at edge e+19 is
first used by the copy load of a data beat sampled at edge e+12, at edge e+20.
The copies load at the edge a data beat is captured into W, so the copy stage
shares its edge with W. The two cycles of reserve may be spent only on a path
that cannot close otherwise, and this table keeps the final count.

G3 reads ``c_k`` one cycle early (captured at edge e+18). This is safe because
a coefficient is updated at most once in any 3M consecutive cycles, and every
hazard on the coefficient registers cancels the update rather than forwarding
into it (see Configuration in stream order).

Update index and regressors
---------------------------

An adapting beat is a data beat that is not excluded (``s_axis_tuser[3]`` low)
and that finds adaptation not frozen when it is captured into W. The update
index k (3 bits) is reset to 0. Each adapting beat is given the current k as it
is captured into W, and k then advances modulo 3M. Other beats leave k
unchanged, and neither a context switch nor a load changes it. At full load
this updates one coefficient per cycle and revisits each every 3M cycles. An
index taken from the cycle count would never reach some coefficients at one
beat in 2, 3, 4 or 6 (the design review, finding R1).

Every data beat writes the 60-bit history word of lane L into history L at the
write pointer ``wp`` (6 bits, reset to 0, one step per data beat) at the edge it
is captured into W, and carries that address ``a`` with it. For the gradient,
history 0 is read at ``a``, and history 1 is read at ``a`` for tap 0 or at
``a - 1`` modulo 64 for tap 1. A read pointer of its own would be right at one
load and wrong at another (the design review, finding R2).

The first adapting beat after a reset always updates coefficient 0, because k
is reset to 0 and advances only on adapting beats. That beat therefore never
takes the tap-1 regressor, and no gradient reads history entry ``a - 1`` before
a data beat has written it since the reset (the design review, finding R4). The
combiner's older tap of lane 0 comes from the previous-beat register, which is
reset to zero.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Instance
     - Macro
     - Use
   * - context 0 to 2
     - ``fakeram_256x64``
     - one 192-bit context word per dwell context, 64 bits in each macro
   * - history 0 and 1
     - ``fakeregfile_64x64``
     - the history words of the last 64 data beats of lane 0 and lane 1

The kit's simulation models do not match the macros. The 64x64 model has the
wrong ports, and the 256x64 model ORs each write into the old word and drives
unknown data while idle, so a saved set could never be cleared (the design
review, finding R3). The project has its own model of each macro with the
pins of its LEF view. The 256x64 model writes with a plain overwrite and reads
with a registered output that holds between reads. The 64x64 model writes the
bits selected by its mask (the design drives all ones) and reads through a
registered output that holds while its read enable is low. Both ports are on
``clk``. In both models an unwritten word reads as unknown. SRAM contents are
not reset, and no output may depend on a word that has not been written since
power-up.

Every SRAM output is registered beside its macro in a gated register that
loads only in the cycle after a read, so it holds between reads. Each wrapper
ANDs its chip, read and write enables with the inverse of ``scan_en``.

Context bank
~~~~~~~~~~~~

A context holds the coefficient set only. Coefficient j occupies bits
``32j+15:32j`` (I) and ``32j+31:32j+16`` (Q) of the 192-bit context word, and
SRAM i holds bits ``64i+63:64i``. With ``WINDOW`` = 1 the unused bits are
written 0. The bank keeps one written flag per context, cleared by reset and
set by a save. A restore of a context whose flag is clear loads the identity
set (the design review, finding R5).

For a switch to context N sampled at edge e, the three SRAMs read word N at
edge e+2 with the address from the P register, and the wrappers capture the
data at edge e+3. At the switch's R-time edge (e+8) the SRAMs write the active
set to the active context, its written flag is set, and the set is restored
from the read data, or from the identity set when N was never saved. A switch
to the active context keeps the set. Every pending update is cancelled at the
same edge. A switch sampled fewer than 7 cycles after the last accepted switch
is dropped, so two switches never share the single SRAM port and a read never
precedes the save it depends on. The interface description gives the outcome
of each case.

Regressor history
~~~~~~~~~~~~~~~~~

The history is written at edge e+8 and read with the address sampled at edge
e+14. The macro registers the data at that edge, the wrapper captures it at
edge e+15, and G1 uses it at edge e+16. A read and a write never meet on one
address, because at the read edge the write pointer is at most 6 entries ahead
of ``a``.

Configuration in stream order
-----------------------------

Configuration is in-band. Each packet is one word, and it takes the slot of a
beat, which leaves a bubble in the output stream that only a readback response
fills. Configuration takes effect in stream order: every data beat after a
word sees its effect and no beat before it does. To achieve this each word
travels down a gated configuration pipeline and acts at the edge it is
captured into the stage that uses it, and each of those stages keeps its own
copy of what it uses.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Stage
     - Edge
     - Kinds that act there
   * - W (R time)
     - e+8
     - context switch, coefficient load, coefficient and status readback
       (sampled), adaptation freeze
   * - S2
     - e+13
     - modulation, thresholds ``T_r`` of a ring radii word
   * - S3
     - e+14
     - radii ``R_r`` of a ring radii word, pilot point
   * - G3
     - e+18
     - step size

The edge at which a word is captured into W is its R-time edge. A load or a
restore writes the 16-bit set there, and the copies take the new set with the
next data beat. Updates of beats ahead of the word are then still in flight.
A load cancels every pending update of the loaded coefficient, and a context
switch cancels every pending update, so a loaded or restored value is never
changed by an error made with the old coefficients (the design review, case
S1). Nothing is forwarded into the early read of G3. The outcome of
each meeting of requests is given in the interface description, section
Requests that meet.

Words of one kind may follow each other closely, so a word can still be on
its way down the pipeline when the next one enters. The bench case
test=step_words (``model/gen_step_cases.py``) sends step words one, two and
three data beats apart while the block adapts, and its expected outputs
hold each word's step for the beats between it and the next word.

Clip flags (release 1.3)
------------------------

Release 1.3 adds two status bits that let firmware see saturation of the
coefficient accumulate per dwell. Both are registers of the update engine,
cleared by ``rst_q``. The set term is the U stage's write enable, which
already holds the cancel terms of a load and a switch at the same edge, ANDed
with the OR of the two overflow selects (bit 16 of the 17-bit sum unequal to
bit 15, for cI and for cQ). The copy and clear take the accepted-switch strobe
at the W edge, the same strobe that saves and restores the set. A dropped
switch never reaches that strobe.

.. list-table::
   :header-rows: 1
   :widths: 38 16 46

   * - Event, sampled at edge e
     - Edge
     - Effect
   * - adapting beat whose sum leaves the 16-bit range, not cancelled
     - e+19 (U)
     - ``clipped`` set
   * - accepted context switch
     - e+8 (R time)
     - ``clipped_previous`` takes ``clipped``, and ``clipped`` is cleared
   * - coefficient load of j
     - e+8 (R time)
     - cancels the updates of c_j written at e+8 or later, so they set
       nothing
   * - status readback
     - e+8 (R time)
     - returns both bits as they were before edge e+8
   * - reset, ``rst_n`` low at edges t0 to t1
     - t0+1 to t1+1
     - both bits cleared

A beat sampled at edge b writes at b+19, so a status readback sampled at edge
e reports the clips of beats sampled at e-12 or earlier. An update written at
the R-time edge E of an accepted switch is cancelled, and one written at E-1
is part of the saved set, so its clip is copied into ``clipped_previous`` at
E. A switch and a clipping write therefore never act on ``clipped`` at the
same edge. Beats that are excluded or that find adaptation frozen at W are
given no index and write nothing. The bits are not part of a context and are
not saved or restored.

Every output other than bits 17 and 18 of a status readback is the same as in
release 1.2, cycle by cycle. In the testbench's own cases, two status
readbacks of the case ``config`` change, because a step exponent of 0
saturates the accumulate there: ``clipped`` is 1 in the readbacks sampled at
edges 876 and 1508, whose expected words go from ``004000015400`` to
``004000035400`` and from ``004000010000`` to ``004000030000``. The cases
``clip_basic``, ``clip_meet`` and ``clip_switch`` test the rule, and the
testbench of release 1.3 checks bits [35:19] of a status readback for zero in
place of [35:17].

Reset
-----

``rst_n`` is synchronous and active low. The IN valid register takes ``rst_n``
itself, so a word sampled while ``rst_n`` is low is dropped. Every other reset
register takes ``rst_q``, a registered copy of ``rst_n``, so the whole pipeline
is cleared at the edge after ``rst_n`` is sampled low. There are four copies
of ``rst_q``, one per region of the floorplan, each sampling the port, and the
flow keeps them apart. A reset delayed by each stage's depth would let beats
in flight run ahead of it to the output and update the coefficients after the
identity load (the design review, finding R7).

``m_axis_tvalid`` and ``m_axis_tuser`` are cleared at every edge at which
``rst_n`` or ``rst_q`` is low. With ``rst_q`` alone, a one-cycle reset would
let an old beat leave at the edge the receiver first sees ``rst_n`` high (the
design review, case S2). As a result no word sampled before a reset appears
on the output after the first reset edge, whatever the length of the reset.

Reset clears every valid bit, the history write pointer, the index k, the
previous-beat flag and register, the written flags, the active context (to 0)
and the sticky status bits. It loads the identity set into the coefficient
registers and the copies, and the defaults below into the configuration
registers. Other datapath registers are not reset, and the SRAMs keep their
contents. A word sampled at the first edge with ``rst_n`` high after a reset is
processed normally, data or configuration.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Register
     - Default (code)
     - Value
   * - modulation
     - 0
     - QPSK
   * - step exponent s
     - 8
     - step 2^-8
   * - adaptation frozen
     - 0
     - adapting
   * - ring radii R0, R1, R2
     - 256, 512, 768
     - 0.25, 0.5, 0.75
   * - thresholds T0, T1, T2
     - 0, 576, 1600
     - 0, 0.375², 0.625²
   * - pilot point (PI, PQ)
     - (181, 181)
     - magnitude 0.25 at 45°

A gated register loads only when its gate is open, so each gate's enable
includes the reset of its bank (the design review, finding R6). The control
outputs ``m_axis_tvalid`` and ``m_axis_tuser`` are known from the first edge
at which ``rst_n`` is sampled low, and every reset register from the edge
after it.

Clocking and clock gating
-------------------------

``clk`` enters at the centre of the west edge. The clock tree uses M5 and M6
for its trunk, keeps the skew at the port registers within 30 ps of the mean
arrival, and hangs the SRAM clock pins on the register tree. The port
registers are the registers that end a timed path from an input port or
start one to an output port under the functional mode's constraints, where
``scan_en`` is held low (116 in nleq_lp_spare). Each one's arrival, taken
midway between early and late, is measured against the mean arrival over
every register of the clock, spare flops included and SRAMs and clock gates
left out, which is the mean that the port budgets count from. The 30 ps
holds in the functional mode at every corner that sign-off times (SS, TT,
FF). In the shift mode every scan flop ends a path from ``scan_en``, so the
30 ps does not apply there: sign-off's bar of 5% of the 10 ns period holds,
and ``scan_en`` keeps positive hold at FF and SS. ``make metrics`` measures
both for each part (``scripts/port_skew.py``). There is one
clock and one active edge. The upper levels of the ungated tree, the nets that
drive buffers and clock gates (54 nets), route at double width on M4 to M7 and
at double spacing on every layer, against coupling. The nets behind the clock
gates and the leaves keep the rule that the tree builder gives them (double
spacing on the roots of its subtrees): the same rule on all 176 nets that
drive the tree left an overflowed edge on M4 at global routing (the design
review, finding L3; runs 017 and 018).

Every register bank is behind a clock gate (``nleq_clock_gate``, the kit's
``ICGx1_ASAP7_75t_L`` with ``scan_en`` on its test enable). A gate's enable is
the OR of everything that writes the bank, its reset included:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bank
     - Enable
   * - pipeline data registers
     - the stage's valid bit
   * - 12-bit coefficient copies
     - a data beat captured into W, or reset
   * - coefficient registers
     - update, load, restore or reset
   * - configuration copies
     - their word, or reset
   * - SRAM output registers
     - the cycle after a read

Only the valid bits, the ``rst_q`` copies, the counters and a few control
flops (``m_axis_tvalid`` and ``m_axis_tuser`` among them) stay ungated, and at
least 92% of flops must be behind gates. The first stage's gates take
``s_axis_tvalid`` straight from the port, so their enable paths start with 65%
of the cycle gone. Those gates are placed beside the input pins with no buffer
after the port's own.

Operand isolation and power
---------------------------

The multiplier operands are held between beats, never forced to zero, because
a zeroed operand switches twice per beat and doubles the array's power at
quarter load (the design review, finding R9). The basis operands are held
by their gated W registers. The coefficients reach each lane's array through
its 12-bit copies, which load only as a data beat is captured into W, so
updates and restores between beats do not switch the array. The gradient
multipliers take the history data from the gated registers beside the macros.

The power script measures standard-cell power at TT on the final netlist with
extracted parasitics, with activity from three bench runs. It also counts the
gated flops.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Target
     - Limit
     - Activity
   * - idle power
     - at most 15% of full load
     - bench run test=idle (clock running, no beat)
   * - quarter-load power
     - at most 40% of full load
     - bench run test=quarter (one beat in four)
   * - full-load power
     - reference
     - bench run test=workload (a beat every cycle)
   * - flops behind clock gates
     - at least 92%
     - final netlist

Test
----

The block has full scan with eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. The flops are swapped for the kit's SDFH scan flops after
the floorplan, and the chains are stitched by location after the first global
placement and balanced by length. SDFH has a QN output, so the chains invert.
In the RTL ``scan_in`` is unused and ``scan_out`` is tied low. Every clock
gate's test enable is ``scan_en``, and the SRAM wrappers hold the chip enables
low while ``scan_en`` is high, so the SRAMs are neither read nor written
during shift. With one
clock and one edge no lockup latches are needed. The func mode holds
``scan_en`` at 0 by case analysis. The shift mode (100 MHz, 10 ns) times it as
data against its 445 ps budget, with no case analysis, so that its buffer
tree, the SE pin of every scan flop, the test enable of every clock gate and
both values of every scan mux are timed (the design review, finding L1). The
flow and sign-off read the same two constraint files; the flow repairs the
shift mode in a session of its own after the clock tree and again in the ECO
stage. A scan shift simulation through every chain checks the stitching.

Timing budgets
--------------

The block closes setup at SS (0.63 V, 100 °C) and hold at SS and FF. The setup
uncertainty is 25 ps and the hold uncertainty 8 ps. The derates are 5% early
and late on cells and nets and 10% on the SRAMs. The SRAMs have a typical
Liberty view only, so every figure that rests on their timing or power is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Path
     - Derivation
     - Budget
   * - clock period
     - 1 / 1.125 GHz = 888.9 ps, rounded down
     - 888 ps
   * - register to register
     - 888 - 25 ps, less the 5% derate, SDFH clock to output (about 78 ps)
       and setup
     - about 719 ps of LVT logic
   * - ``s_axis_*`` to register
     - 888 - 578 - 25 ps
     - 285 ps for the port buffer, wire and setup
   * - register to ``m_axis_*``
     - 888 - 400 - 25 ps
     - 463 ps from clock to port
   * - ``rst_n``, ``scan_*``
     - 888 - 445 - 25 ps
     - 418 ps

A multiply, an add and a saturate take more than 719 ps, so each basis product
takes two stages, C2 holds the carry-save tree alone and C3 the add and
saturate, the gradient takes G1 to G3, and the copies are a stage of their own
(the design review, finding R8). ``s_axis_*`` goes straight into registers at
the west edge, and ``m_axis_*`` comes straight from registers at the east
edge. The SRAM input pins need about 50 ps of hold at FF, so room is left for
about one hold buffer per pin at each macro's pin edge.

Floorplan
---------

The outline is a rectangle, 3:2 wide to tall, at 54% utilization, counted as
standard cells, taps and macros over the core area of the routed design, with
decap and fill cells left out. It is
sized from the first placement after the scan swap and timing repair, with an
allowance for the clock tree and hold buffers, because a synthesized netlist
lacks scan, taps and repair cells and would end near 60% (the design review,
finding R11).

Data flows west to east. Lane 0 runs in the northern half and lane 1 in the
southern half, with the coefficient registers and the update engine on the
horizontal centre line between the two combiners, so that each 16-bit
coefficient reaches the copies of both lanes over the same short distance.

::

    north  HIST0                      CTX0    CTX1
    west | IN P | BASIS0 | COMBINER 0 | SLICER 0, ERROR 0 | OUT | east
    pins |      |        | COEFFICIENTS, UPDATE ENGINE    |     | pins
         | IN P | BASIS1 | COMBINER 1 | SLICER 1, ERROR 1 | OUT |
    south  HIST1                      CTX2

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Object
     - Place
     - Rule
   * - ``clk``
     - west, centre
     - trunk on M5 and M6
   * - ``s_axis_*``, ``rst_n``, ``scan_en``, ``scan_in``
     - west edge
     - first-stage clock gates beside the input pins
   * - ``m_axis_*``, ``scan_out``
     - east edge
     - driven straight from the OUT registers
   * - history 0 and 1
     - north and south edges, west
     - beside the W stage of their lane
   * - context 0 and 1, context 2
     - north edge, south edge
     - beside the coefficient registers
   * - multiplier arrays
     - combiners
     - the flow's uniform density, because global routing ends with no
       overflow at this density (runs 006 and 009)

The macros sit flush with the north and south core edges, because rows
narrower than 14 um beside a macro get no taps. Their signal pins all lie on
one side (42 um on the 256x64, 28 um on the 64x64) on M4, with M4 supply
stripes running across the macro. A macro is never turned by 90 degrees,
which would run those stripes parallel to the M5 straps and leave them
unconnected (the design review, finding R12). Each macro is placed in R0 (pins
facing west) or MY (pins facing east), with its pin side toward a channel to
the logic it serves and a halo for hold buffers. The floorplan scripts find
every object by query and derive every coordinate from the outline and the
macro sizes.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use
   * - M1, M2
     - follow-pin rails of the standard-cell rows
   * - M4
     - supply stripes inside the SRAMs
   * - M5, M6
     - straps, with M5 straps crossing the SRAMs' M4 supply stripes
   * - M7
     - signals, and pairs of 0.544 um power straps under the M8 straps
   * - M8, M9
     - power only, supply pins of the block on M9

The M7 strap pairs join each M6 strap pair to the M8 strap above it. A bare via
stack there leaves M7 landing bars wider than the rule deck allows and V6 cuts
closer than 45 nm. The via arrays of V6 and V7 keep their cuts 78 nm apart. The
straps take about 15% of the M7 tracks.

Signals are routed on M2 to M7. Static IR drop must stay within 2% per rail
(14 mV of 0.7 V) at TT, taking each 256x64 macro at 4 mW and each 64x64 macro
at 3 mW. The 64x64 macro's Liberty gives about 6 mW with both ports busy at
full rate, and only one or two M5 straps cross its 8.36 um width, so the grid
over it is given room. Both macro figures rest on the typical view, so the IR
drop figure is an estimate.

Decoupling capacitance
----------------------

The first beat after idle opens the clock gates, and within a few cycles the
standard cells' draw steps from 0.93 mW to 28.15 mW at TT (run 020). The
grid's resistance and the SoC's decap do not answer a step inside an 888 ps
cycle, so the block holds its own decap cells beside the loads that switch
(the design review, finding L2).

The charge drawn from the supply in one cycle is the power over the supply
voltage and the clock frequency:

::

   full load      28.15 mW / (0.7 V x 1.125 GHz)  = 35.7 pC a cycle (51.1 pF switched)
   idle            0.93 mW / (0.7 V x 1.125 GHz)  =  1.2 pC a cycle
   step                                           = 34.6 pC a cycle

The requirements set no limit on dynamic drop; this reckoning takes 5% of the
supply (35 mV) as the droop. To hold the whole step of one cycle within it
from the block's own decap would take 34.6 pC / 35 mV = 990 pF. The free space
near the loads holds far less, so the amount is set by that space: every free
stretch of a row whose centre lies within two 2.7 um bins (ten rows) of a
clock gate or of a register of the combiner arrays or the update engine takes
the widest decap cells that fit, after global routing and before detailed
routing, so that the router works around their M1 shapes. Stretches under the
channels at the macros' pin sides (placement blockages) are left free for
repair cells, and fill cells take the rest. Decap cells placed after routing
had broken M1 spacing, which is why they go in before it.

The kit gives its decap cells no capacitance. Each is counted at 0.64 fF for
each gate finger (the x number of its name), the input capacitance of
``INVx1_ASAP7_75t_L`` at TT, about 20 fF/um² for the widest cell. Run 020 put
18,685 cells (3,359.4 um²) beside the loads, about 61.8 pF. Within a 5% droop
they supply 61.8 pF x 35 mV = 2.16 pC, 6.3% of one cycle's step; the rest
comes through the grid and from the capacitance of the nodes that do not
switch, which is not counted here.

Decap cells are left out of the utilization figure, as fill cells are: the
54% target counts standard cells, taps and macros over the core. Counted in,
the decap cells would add 21.2 points (3,359.4 of 15,853.9 um²).

Threshold voltages
------------------

Cells are LVT by default. SLVT is used only where a path cannot close with
LVT, for at most 28% of cells, to hold the product's leakage budget. The first
synthesis excludes SLVT to find each stage's worst path, and each unit is then
given a share of the SLVT budget. The SLVT share is counted after repair at
placement.

Outline and size
----------------

The first synthesis gave 35,756 cells at ``WINDOW`` = 2 and 27,053 at
``WINDOW`` = 1. With scan, taps, the clock tree and repair, 2 places about
42,000 cells and 1 about 33,000, so ``WINDOW`` stays at 2, the value nearer to
50,000 placed cells.

The outline follows from the first placement after the scan swap and setup
repair (run 001 in ``runs/``), which held 5,776 um² of standard cells and taps.
The clock tree adds about 0.7% to that and the hold buffers, mostly on scan
paths and SRAM inputs, about 3.2 to 3.5%, so the floorplan script allows 3.6%.
With the macros' 2,575 um² (three of 16.72 by 42 um and two of 8.36 by 28 um):

::

   core area   = (5,776 x 1.036 + 2,575) / 0.54  = 15,850 um²
   core        = 154.116 x 102.870 um  (15,853.9 um², 1.498 : 1, rows and sites snapped)
   die height  = core + 2.16 um north and south  = 107.190 um
   die width   = 1.5 x die height, side margins snapped to 0.432 um
               = core + 3.456 um east and west   = 161.028 um
   die         = 161.028 x 107.190 um  (17,260.6 um², 1.502 : 1)

The north and south margins put the SRAM pins on the M4 tracks, and the
wider east and west margins keep the outline itself at 3:2. The routed design
of run 020 holds 42,510 cells (40,303 without taps) at 54.02% utilization
(cells, taps and macros over the core; decap and fill left out).

RTL freeze
----------

The RTL is frozen at commit ``0db7e21``, with ``WINDOW`` = 2. From then on an
RTL change needs a reason from a report, a review finding or a failing test,
and that reason goes into its commit message. A change asked for as an ECO
leaves the frozen RTL and scripts as they are and comes as a patch in
``eco/`` with its own sign-off configuration. The outline that 54% utilization
gives on the routed design is 161.028 by 107.190 um (17,260.6 um²), derived
under Outline and size, and is the figure for the specification's
``die_area_um2`` goal.

SRAM clock gating (release 1.1)
-------------------------------

In release 1.0 every SRAM clock pin is clocked every cycle. The macros'
typical Liberty charges 1.345 pJ on each rising and each falling clock edge
whatever the enables. The seven clock pins (``clk`` on each 256x64 macro,
``wclk`` and ``rclk`` on each 64x64 macro) therefore draw the same power at
every load, and a parked channel spends most of its power in memories that it
does not touch. Release 1.1 gates each SRAM clock pin by the accesses of its
own port. The change is an ECO on the routed 1.0 layout (see RTL freeze).

Gates and enables
~~~~~~~~~~~~~~~~~

Each gate is a ``nleq_clock_gate`` in the SRAM wrapper. Its enable is the
enable of the macro port that it clocks, which already holds the inverse of
``scan_en``, and its test enable is ``scan_en``, as on every other gate.

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Gate
     - Macro pin
     - Enable
     - Pin buffer
   * - ``u_context_bank.g_ram[0].u_ram.u_macro_gate``
     - context 0 ``clk``
     - ``ce_in``
     - ``sram_clock_buffer_4``
   * - ``u_context_bank.g_ram[1].u_ram.u_macro_gate``
     - context 1 ``clk``
     - ``ce_in``
     - ``sram_clock_buffer_3``
   * - ``u_context_bank.g_ram[2].u_ram.u_macro_gate``
     - context 2 ``clk``
     - ``ce_in``
     - ``sram_clock_buffer_2``
   * - ``u_history.u_lane0.u_write_gate``
     - history 0 ``wclk``
     - ``wen_in``
     - ``sram_clock_buffer_1``
   * - ``u_history.u_lane0.u_read_gate``
     - history 0 ``rclk``
     - ``ren_in``
     - ``sram_clock_buffer_gated_4``
   * - ``u_history.u_lane1.u_write_gate``
     - history 1 ``wclk``
     - ``wen_in``
     - ``sram_clock_buffer_0``
   * - ``u_history.u_lane1.u_read_gate``
     - history 1 ``rclk``
     - ``ren_in``
     - ``sram_clock_buffer_gated_6``

Every enable is a registered signal: the switch pipeline for the context
macros, and the beat's valid bit at the write stage and its adapting bit at
the read stage for the history macros. None of them depends on
``s_axis_tvalid`` at the port. A macro is therefore clocked exactly at the
edges at which it is accessed: a context macro at the read (edge e+2) and the
write (edge e+8) of an accepted switch, a history write port at the W edge of
every data beat, and a history read port at edge e+14 of every adapting beat.
The wrappers' ``read_done`` flags and output registers stay on the ungated
clock as before. The interface description (SRAM clocks in release 1.1) gives
the reasons why nothing changes at the ports. In the shift mode ``scan_en``
opens every gate while the wrappers hold the port enables low, so the macros
are clocked but neither read nor written, as in release 1.0.

Gate and pin buffer
~~~~~~~~~~~~~~~~~~~

A gate never drives a macro clock pin. An ICGx1 into the 25 fF of the pin
would give about 144 ps of delay and a 296 ps transition at SS, beyond the
macro's 227 ps limit, and repair cannot size an ICG, because ICG cells are on
its don't-use list (the design review, finding E1). These two figures are the
review's estimates, since that layout was never built. Each pin therefore has
a BUFx8 of its own after its gate, in the order tree net, gate, BUFx8, pin.
The gate then drives about 1 fF and adds about 28 ps at SS and 15 ps at FF.
The context macros keep their 1.0 pin buffers. Release 1.0 drives both clock
pins of a history macro from one buffer, so each history macro gets a second
buffer for ``rclk``, and ``wclk`` and ``rclk`` each have their own.

Arrival at the macro clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro clock pin should arrive near the mean arrival at the registers, as
in release 1.0. A pin that arrives later needs hold buffers on the SRAM inputs
at FF, about 4.8 per macro for each picosecond (run 003 moved two history
clocks 38 ps later and added 364 hold buffers), and the 2.16 um pin channels
hold few of them. A frozen placement cannot take them either. The gate adds
its delay to the path of release 1.0, so the ECO searches again for the tree
net that feeds each gate, as the clock repair of release 1.0 did for the pin
buffers. Of the twelve leaf nets of the ungated tree that lie nearest the pin,
it keeps the one that brings the pin's arrival nearest to the registers' mean
on estimated wires. These rules bound the search:

* Only leaf nets are tried, because a load on a net that drives tree buffers
  delays every register below it and moves the registers' mean.
* A leaf net feeds one gate at most, and a net is passed over where it lowers
  the worst hold slack by more than 1 ps against the 1.0 net of that pin. A
  gate delays the other loads of its net, among them clock gates whose
  registers end scan paths with little hold slack.

No leaf net near the two context macros on the north edge arrives early
enough to cover the gate's delay, so their pins keep their 1.0 nets and arrive
11.3 and 16.1 ps after the mean at SS, against at most 8.2 ps for any pin in
release 1.0. No hold buffer was needed. The results on the extracted layout
(run 022) are:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.0
     - 1.1
   * - clock pin transition at SS, context macros
     - 36.1 to 36.6 ps
     - 36.0 to 36.3 ps
   * - clock pin transition at SS, history macros
     - 66.8 to 67.1 ps
     - 36.2 to 36.4 ps
   * - clock pins against the registers' mean, SS
     - -3.6 to +8.2 ps
     - +1.5 to +16.1 ps
   * - clock pins against the registers' mean, FF
     - -2.7 to +2.8 ps
     - -0.7 to +8.6 ps
   * - hold buffers
     - 2,369
     - 2,369
   * - worst hold slack at an SRAM input, FF
     - +16.0 ps
     - +6.5 ps
   * - worst setup slack of an SRAM read path, SS
     - +569.9 ps
     - +552.8 ps

The history pins' transition halves because each of their buffers now drives
one pin instead of two.

ECO method
~~~~~~~~~~

The 1.0 RTL, scripts and layout stay as they are, and ``make signoff`` still
rebuilds and signs off release 1.0 before the ECO. The ECO is made in these
steps, each on the database of the one before:

#. The patch in ``eco/`` is applied to a copy of the RTL, which the testbench
   reads and which synthesis turns into the reference of the equivalence
   check.
#. On the final database of release 1.0 the seven gates and the two new
   buffers are placed beside their macro clock pins, and decap and fill cells
   are taken out of the sites that they need. The new cells are legalized
   with every other cell locked, the nets whose pins changed are routed
   again incrementally, and the rows are filled again.
#. The timing repair of release 1.0 runs in the func mode and then in the
   shift mode, each in a session of its own.
#. The final database, DEF, netlist, parasitics and GDS are written, and the
   hand-off views are built from them by the recipe of release 1.0.

The ECO has its own sign-off configuration with the specification's limits.
Its frozen table holds the ports, pins, pin order, outline and placement of
the 1.0 final DEF, and its goals are that no 1.0 cell moves and that the SRAMs
draw less than in release 1.0 at the full-load workload. The testbench must
pass unchanged on the patched RTL and on the ECO netlist, and the ECO
netlist must be proved equal to the patched RTL. In run 022 the gates and
buffers went into fill beside the 1.0 pin buffers, so no decap cell was
removed, and the repair found nothing to mend in either mode. The ECO added
nine cells and moved, resized or removed none.

Power of release 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.1 is judged on the power of the whole block, standard cells and
SRAMs, at TT, beside the standard-cell targets of release 1.0, which still
hold. The SRAM figures come from the macros' typical Liberty view, so every
figure that includes them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 22 12 12 14

   * - Target
     - Limit
     - Expected
     - 1.0
     - 1.1
   * - block power at idle, from a known state
     - at most 15% of full load
     - 3.9%
     - 45.6%
     - 3.7%
   * - block power at quarter load
     - at most 40% of full load
     - 28.6%
     - 59.8%
     - 28.5%
   * - SRAM power at idle, from a known state
     - below 1 mW
     - 0.64 mW
     - 21.849 mW
     - 0.644 mW
   * - unknown share of pin time in the known-state idle window
     - below 1%
     -
     -
     - 0.000%
   * - standard-cell power at idle (after reset), as in release 1.0
     - at most 15% of full load
     -
     - 3.3%
     - 3.0%
   * - standard-cell power at quarter load, as in release 1.0
     - at most 40% of full load
     -
     - 28.5%
     - 28.2%

Both columns of measured figures come from run 022, which measured the routed
netlists of both releases by the method below. The expected figures take
release 1.0's standard-cell power by the same method, the history ports
clocked on every beat at full load and on one cycle in four at quarter load,
no context access in either run, and 0.64 mW of macro leakage at every load:

::

   pin clocked every cycle   1.345 pJ x 2 edges x 1.125 GHz   =  3.03 mW
   full load                 28.15 + 4 x 3.03 + 0.64 mW       = 40.9 mW
   quarter load               8.02 + 3.03 + 0.64 mW           = 11.7 mW (28.6%)
   idle                       0.955 + 0.64 mW                 =  1.6 mW (3.9%)

The measured block draws 40.873 mW at full load, 11.633 mW at quarter load
and 1.495 mW at idle from a known state (run 022). The SRAMs at idle draw only
their leakage. The standard cells draw about 0.1 mW less at idle than in
release 1.0, because the pin buffers now switch only when their gates open.

Idle from a known state
~~~~~~~~~~~~~~~~~~~~~~~

The idle run of release 1.0 (test=idle) starts after reset, and the datapath
registers that no beat has written stay unknown: 60.6% of pin time in its
window is unknown, and the power analysis counts those pins at a default
activity. The block targets are therefore measured from a known state. The
bench case test=traffic_idle runs traffic that writes the datapath and every
history entry, switches to another context and back, reads back every
coefficient and the status, and then leaves the clock running for 1,000
cycles with no word. Only that idle stretch is measured, from 32 cycles after
the last word, when every stage has emptied, to the end of the case (968
cycles). Less than 1% of its pin time may be unknown, and no data beat may
fall inside it.

1.25 GHz grade (release 1.2)
----------------------------

Gateways that carry up to 2.5 GBaud need the block at 1.25 GHz. Release 1.2
is that speed grade: release 1.1's function and RTL, laid out afresh at an
800 ps period in release 1.0's outline, with 1.0's pins, macros, power grid
and scan. Its abstract equals 1.0's, so either grade fits the same slot. Two
symbols per cycle at 800 ps give 2.5 symbols per ns. The RTL is unchanged,
because no path class failed that threshold swaps and placement could not
close, and the adaptation loop stays at 12 cycles.

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

The uncertainty stays at 25 ps for setup and 8 ps for hold, and the derates as
in release 1.0. The functional port delays keep their share of the period.
The shift mode keeps 1.0's constraints, because the scan environment does not
change with the grade. The port driver stays the LVT BUFx4 and the port load
5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - 1.0 at 888 ps
     - 1.2 at 800 ps
   * - register to register, after uncertainty
     - 863 ps
     - 775 ps
   * - logic of that path, without clock to output and setup (144 ps)
     - 686 ps
     - 631 ps, 8% less
   * - ``s_axis_*`` (65% of the period) to a register
     - 888 - 578 - 25 = 285 ps
     - 800 - 520 - 25 = 255 ps
   * - ``s_axis_*`` to a first-stage gate enable, less the gate's clock lead
       (about 78 ps) and enable setup (about 51 ps)
     - 156 ps
     - 126 ps
   * - register to ``m_axis_*`` (45% of the period)
     - 888 - 400 - 25 = 463 ps
     - 800 - 360 - 25 = 415 ps
   * - ``rst_n``, ``scan_*`` in func (50% of the period)
     - 418 ps
     - 375 ps

The first-stage gate enables get a row of their own because a gate's enable
is checked at its own clock pin, which the tree puts ahead of the register
mean by the gate's delay (the design review, finding G2).

Threshold voltages of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At SS an SLVT cell is 15 to 19% faster than its LVT twin, and at TT it leaks
about ten times as much. Wire delay, about a fifth of a path, does not
improve, so a path whose logic must fall by 8% needs SLVT on about 60% of its
cells. The share of each unit is set from a count, not by hand (the design
review, finding G1). Release 1.1's routed layout was timed at 800 ps on its own
extracted wires, and each cell whose worst path misses was counted in its
unit (run 024). Gates lose their module names in the flat netlist, so each
joins the unit of the nearest register, macro or port that it drives.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure at 800 ps, 1.1's layout
     - Cells
     - Share of 40,312
     - Worst slack
   * - cells in negative-slack cones
     - 8,086
     - 20.1%
     - -64.0 ps (slicer)
   * - estimate of cells that need SLVT
     - 1,957
     - 4.9%
     -
   * - combiners' cells in cones, of 17,080
     - 2,501
     - 6.2%
     - -64.0 ps
   * - SLVT cap, the sum of the units' caps
     - 10,080
     - 25.0%
     -

The estimate takes each cone cell's share of a full swap, its slack over the
86 ps that 631 ps of logic gains with every cell in SLVT (17% on the four
fifths that are not wire). The carry-save trees do not fail as a whole, and
every path class that misses is within 75% of a full swap, so no stage is
rebalanced and the RTL stays 1.1's. Each unit's cap is 1.25 times its cone
count, rounded up to ten, because a new placement moves the cones. The caps
are the layout setting ``VT_CAPS``.

The layout swaps a cell to its SLVT twin only where its worst path misses a
margin, worst first, in rounds, within its unit's cap: 20 ps after placement
and 10 ps after the clock tree. Swaps keep every footprint. The flow's own
repairs use LVT cells alone, so hold buffers, tree buffers and upsized cells
stay LVT. Clock gates stay LVT but for the first-stage gates of the input
stream, which may be swapped. Flops may be swapped where their own paths miss
and count against their unit's cap. The share is counted on the routed
netlist, per unit and in total, and must stay at or below 28%.

Layout of the grade
~~~~~~~~~~~~~~~~~~~

The grade reuses release 1.0's floorplan, macro, grid and scan scripts. The
layout settings differ only where a report gave the reason (runs 025 to 028):

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Setting
     - Rule and reason
   * - pins
     - Every port is placed where 1.0's abstract has it and fixed there, so
       that ports, pins, their order and the outline equal 1.0's final DEF.
   * - placement repair
     - Runs only where swaps leave a miss. On a met design it upsized about
       2,500 cells for 0.8% of area, which the outline cannot spare.
   * - combiner 1
     - A region holds lane 1's combiner east of the south context SRAM while
       it is placed, and is taken out before the clock tree. Timed at 800 ps,
       the placer had split the combiner around the macro, and 255 of its nets
       crossed it, where every overflowed edge of the first global route lay.
   * - SRAM pin sides
     - Soft blockages 3 um deep keep logic back from each context SRAM's pin
       side and corners. Global routing overflowed at the pin side of the
       north-east context SRAM without them.
   * - SRAM clock gates
     - The seven gates come from synthesis. They leave the clock before the
       tree is built, and each is then put behind a BUFx8 of its own on its
       macro pin (the design review, finding E1) and fed from the leaf net, of
       the twelve nearest, at which its pin arrives nearest the register mean.
       Hold buffers may be added where the gates move the SRAM inputs' hold.
   * - scan chains
     - After the tree, each chain keeps its flops but groups them by clock
       leaf, so that consecutive flops share an arrival. Leaf changes along the
       chains fell from 2,193 to 444 in the kept layout, and the hold buffers
       from 2,520 in the first layout to 1,748 (runs 025 and 029).

Utilization stays at 54% within the half-point band, which left about 75 um²
over release 1.1's 54.03% for upsizing and hold buffers (the design review,
finding G4).

Spare cells and the metal-only change (release 1.3)
---------------------------------------------------

A change of function to a taped-out block must leave its base layers as they
are, so release 1.3 lays the 1.25 GHz grade out once more with spare cells
(nleq_spare) and makes the clip flags on them in metal alone (nleq_metal).
nleq_spare is the grade's RTL, constraints and flow, with the spare groups
added after the first global placement and before the scan chains are
stitched.

Spare groups
~~~~~~~~~~~~

Each group holds 13 LVT cells in two rows, about 1.50 um²: two SDFHx1, two
NAND2xp5, two NOR2xp33, two INVx2, an AOI22xp5, an OAI22xp5, an XOR2xp5, a
BUFx2 and the TIELOx1 that holds every gate input and both flops' D low. The
flops keep SE on ``scan_en``, join the chains at the stitch and hang on the
ungated clock, so the tree balances them with the registers and shift works
after any change that rewires D alone. The gates and the tie are dont_touch;
the flops are not, since a dont_touch flop stops the tree builder. The cells
are fixed where they are placed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Value
   * - groups on the grid
     - one at each point of a 25 um grid over the core, within 8 um, where a
       two-row slot is free of macros and taps (23 in nleq_spare)
   * - groups beside the logic
     - 16, at the centre of the registers of the update engine's I and Q
       accumulate, its write enable, the coefficient registers and the
       configuration pipeline's last stage (two each), the output registers
       (two), and the status registers, the readback's first stage and each
       slicer's decision registers (one each)
   * - spare area and its share of the core
     - 58.57 um², 0.37 points of utilization, which counts the spares

The clip flags need two flops and 12 gates in these cells (run 031), so the
groups leave room for about twelve later changes of that size. Utilization
stays inside 54% +- 0.5 with the spares counted.

Metal-only change
~~~~~~~~~~~~~~~~~

The change is mapped onto the routed database of nleq_spare by a script, and
the patched RTL's synthesis is the reference of its equivalence checks.

#. Find the nets that carry the change's inputs in the routed netlist by
   simulating it from random register states (the sum bits of both lanes, the
   update write enable, the accepted-switch strobe, the status readback
   strobe and a reset copy), and the old samples of status bits 17 and 18 at
   the D pins of the readback's first register.
#. Take each function's spare by type, the free one nearest the U stage's taps
   or the status register, and each tap's copy nearest that spare.
#. Move the spares' inputs off their ties onto the taps and the new nets,
   give the flags' flops their new D, and give bits 17 and 18 of the status
   word their new sample.
#. Remove the wires of the nets whose pins changed and route them
   incrementally on M2 to M7.

No cell is added, removed, moved or resized, and the fill stays. The masks
V1 to V6 and M2 to M7 may change, and the base layers, M1, V7, M8, V8 and M9
must not. Timing must close at 800 ps in both modes without a cell change;
where a tapped path fails, the fix is another choice of spares or taps.

128-context part on register files (release 1.4)
------------------------------------------------

Gateways that hop between at most 128 beams per channel need only 128 dwell
contexts. Release 1.4 adds a smaller part for them, nleq_c128: release 1.3's
function and ports at 888 ps, with the context bank held in three
fakeregfile_128x64 register files (8.36 by 33.6 um each) instead of the
256x64 SRAMs, laid out afresh in an outline of its own at 54% utilization,
with spare groups as in release 1.3. Its limits are the specification's, with
a goal of at most 15,100 um² of die area.

Function
~~~~~~~~

The interface (The 128-context part of release 1.4) lists what changes:
context N takes 0 to 127, and a switch to 128 to 255 is a bad packet that sets
``bad_packet`` and nothing else. It is neither accepted nor dropped, leaves
``switch_dropped`` as it is, reads and saves no context, and does not restart
the count of cycles since the last accepted switch. The active context keeps
its 8-bit field in both readbacks with bit 7 at 0, there are 128 written
flags, and status bit 19, ``contexts_128``, is 1. Every other outcome and
latency is release 1.3's, cycle for cycle.

``eco/contexts_128.patch`` changes the RTL, the model, the case generator, the
testbench and the design file, after the patches of releases 1.1 and 1.3, on a
copy (``make c128-rtl``). It makes the count a parameter of the top,
``CONTEXTS`` (256 or 128, default 256); the part's copy sets the default to
128, because sign-off reads the top with its default parameters. The context
bank then takes ``CONTEXTS``/16 groups of written flags, masks the context
number to 7 bits, and puts each context memory in a generate branch: the
256x64 SRAM wrapper at 256 (``g_sram``) or the register-file wrapper
``nleq_context_rf`` at 128 (``g_rf``). The parser flags a switch with N[7] set
as bad when ``CONTEXTS`` is 128, and such a packet never reaches the switch
pipeline. With ``CONTEXTS`` at 256 the patched RTL is proved equal to
release 1.3's patched RTL (``make c128-equiv256``).

Register files and their clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each context memory is a fakeregfile_128x64 with a read port and a write
port, each with its own clock pin and enable, and a 64-bit write mask. The
switch reads context N on the read port at edge e+2 (address taken from the
switch pipeline's read context) and writes the old context on the write port
at e+8 (address from the active context), with the write mask all ones. Both
enables are held low while ``scan_en`` is high. Accepted switches are at least
7 cycles apart and a switch's read comes six edges before its own write, so a
read and a write never meet on one address at one edge.
``rtl/models/fakeregfile_128x64.v`` is the project's model of the macro: the
LEF's pins, a plain overwrite under the mask, a registered read, and an
unwritten word that reads as unknown.

Release 1.1's clock gating now has ten macro clock pins, the read and write
clocks of each of the five register files. Each has a clock gate of its own,
enabled by that port's enable, ahead of a BUFx8 of its own that drives the pin
(design review E1). The gates leave the clock before the tree is built and,
after it, each hangs on the one of the twelve nearest leaf nets whose arrival
at its pin comes nearest the registers' mean, as in release 1.2.

Outline
~~~~~~~

The outline is sized as 1.0's was, from the first placement after the scan
swap and setup repair, with the spare groups (run 036). That placement held
5,658.8 um² of standard cells and taps with 40 spare groups, and 5,653 um²
with the 37 groups that the part keeps. On the outline from that area the
layout reached 54.52% at global route, 0.02 points above the band, because
the tree and the repairs added about 4.8% to the first placement's cell area,
not the 3.6% that the floorplan script allows (run 037). The outline
therefore takes 5,732 um² (1.4% more), which puts the routed design at 53.84%
(run 038). With the macros' 1,310.8 um² (three of
8.36 by 33.6 um and two of 8.36 by 28 um):

::

   core area   = (5,732 x 1.036 + 1,310.8) / 0.54  = 13,424 um²
   core        = 142.074 x 94.500 um  (13,426.0 um², 1.503 : 1, rows and sites snapped)
   die height  = core + 2.16 um north and south  = 98.820 um
   die width   = 1.5 x die height, side margins snapped to 0.432 um
               = core + 3.024 um east and west   = 148.122 um
   die         = 148.122 x 98.820 um  (14,637.4 um², 1.499 : 1)

The die is 3.1% under the goal of 15,100 um². The plan's estimate (about
6,000 um² of cells and taps, a die of about 14,840 um²) was 4.5% high on the
cells: the part's synthesis gave 34,886 cells and 6,317.7 um² with the macros,
about 5,007 um² of cells.

The arrangement is 1.0's. The history files stand at the west end of the
north and south edges with their pins east, toward the W stage. Context files
0 and 1 stand back to back at the north centre, pins facing out (R0 and MY,
0.28 um apart, rounded up from the 72 nm that wide M4 needs to the strap
lattice), and context file 2 at the south centre under file 0, pins west
(R0). No file is turned by 90 degrees. A 3 um soft blockage keeps placement
off each file's pin side, and a region holds combiner 1 beside the south file
during placement and is taken out before the tree. Inputs and reset are on the
west edge and outputs on the east edge, in 1.0's pin order
(``flow/c128/pins.tcl``).

Supply straps over the register files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The M5 straps cross each file's 8.36 um width, so the file's power per um of
width is what the grid sees (design review J1): 4 mW over 8.36 um for a
context file, 0.48 mW/um, against 0.36 mW/um for a history file. Each file
has a macro grid of M5 straps on a 1.08 um pitch, one VDD and one VSS strap
in each pitch, which the core's 5.4 um grid divides. The context files' straps
are 0.216 um wide, so that each rail has at least as much M5 per mW over them
as over the history files of release 1.1 (0.28 um/mW, 0.12 um straps at 3 mW,
which the history files keep here). The floorplan script places each file's
west edge a whole number of 1.08 um pitches from the core edge, so every file
of one kind sees its straps at the same places, and the floorplan check reads
the straps back by query:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - File
     - Power (limits)
     - VDD M5 per mW
     - VSS M5 per mW
   * - context 0 and 2 (R0)
     - 4 mW
     - 0.378 um
     - 0.432 um
   * - context 1 (MY)
     - 4 mW
     - 0.378 um
     - 0.378 um
   * - history 0 and 1
     - 3 mW
     - 0.280 um
     - 0.320 um

Static IR drop is run on the first placement before routing (``make
c128-ir-place``): the placed netlist simulates the full-load workload case for
its cells' activity, and each file draws the power that the limits give it. In
run 036 the worst drop was 1.686% on VDD and 1.625% on VSS, and the worst over
a file 0.517% (VDD, context 0); sign-off repeats the analysis on the routed
design.

Spare groups
~~~~~~~~~~~~

The spare groups are release 1.3's (design review J2): 13 LVT cells each,
1.50 um², made after the first global placement and before the stitch, with
the flops on the chains and the ungated tree and the gates and ties
dont_touch. The part has 37 groups, 481 cells and 55.56 um²: 24 on the points
of a 25 um grid over the standard-cell area where a slot is free of the files
and taps, and 13 beside the update engine's I and Q accumulate and the
coefficient registers (two each), its write enable, the configuration
pipeline's last stage, the status and readback registers, the output
registers and each slicer's decision registers (one each). The floorplan
check counts them and their area apart from the logic.

Routing
~~~~~~~

M6 is the only horizontal signal layer over the files, whose obstructions fill
M1 to M4 and whose straps take much of M5. With a quarter of each layer kept
back for the detailed router, three M6 edges at the west pin edge of the north
pair overflowed by one track at global route (run 037). The part keeps a fifth
of M6 back instead (``flow/c128/fastroute.tcl``), since no cell or file pin
lies on M6; the other layers keep 1.0's quarter. Each file pin on M4 ends
24 nm from the file's own supply stripe, and the detailed router can leave an
end-of-line spacing fault there; a hook after detailed routing takes out the
wires of every net within a micron of a fault and routes them again, three
rounds at most (``flow/c128/drc_repair.tcl``).

Power and area recovery of the base part (release 1.5)
------------------------------------------------------

Release 1.1 meets every power target with room, but its full-load power sets
the channel's share of the modem's thermal budget. Release 1.5 recovers power
and area from it at the same function, clock, modes, ports and targets:
nleq_lp is 1.1's RTL (the frozen RTL with the SRAM clock-gating patch) with one
more patch, laid out afresh at 888 ps in an outline of its own. Its standard
cells must draw at most 93% of 1.1's at full load (the aim is 90%), both
measured in one run by the same scripts at TT with extracted parasitics and
the workload's activity on the final netlist. Every other target is the
specification's, as 1.1 meets it.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` runs the power check's own scripts on the workload
and writes the power of every instance, the pin and wire load of every net,
and the flops' power with their data pins held still, which leaves what their
clock pins draw. The table gives 1.1's routed database (run 041). The clock
nets' switching power is split between wire and pins by their loads.

=============================== ====== ======== =============
Group                           Cells  mW       Toggles/cycle
=============================== ====== ======== =============
Flops, clock-pin internal        4,845    4.096 clocked
Clock sink pins (all loads)          -    1.316 clocked
Clock tree cells                   278    0.807 1.50
Clock wires                          -    0.675 clocked
Clock gates                        123    0.107 1.09
Flops, own (data and output)     4,845    4.685 0.27
Logic, two combiners            14,691    7.077 0.45 to 0.47
Logic, update engine             4,712    1.891 0.38
Logic, two slicers               5,470    2.471 0.44 to 0.45
Logic, two basis units           3,699    1.880 0.50
Logic, other units               1,602    0.337 0.01 to 0.46
Repair buffers                   1,947    2.259 0.31
Hold buffers, data paths         1,289    0.357 0.21
Hold buffers, scan paths         1,080    0.157 0.16
Standard cells                  40,312   28.111
SRAM macros                          5   12.762
Block                                    40.873
=============================== ====== ======== =============

The clock network takes 7.0 mW, a quarter of the cells' power, and the data
side 21.1 mW. Leakage is 0.043 mW in the cells (0.15%) and 0.645 mW in the
SRAMs, so threshold swaps buy nothing. Of the flops' 4.1 mW at their clock
pins, 3.1 mW falls in cycles in which a flop's data does not change, but most
of it is in datapath registers whose bits change in about half the cycles,
where no enable can know the data ahead. One register stands out: each
combiner's coefficient copy (``u_coef_copy.copy_q``, 144 flops) is clocked
with every beat, 5,879 times in the run, and changes 5.4 times. The update
engine writes a coefficient in nearly every cycle, but its top 12 bits, which
the copy holds, change seldom. The two copies draw 0.41 mW of clock power in
cycles without a change.

Stop margin of the recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power recovery may take a cell down a size only where its worst path keeps a
stop margin at SS on the flow's timer (design review K1). The margin is the
largest amount by which the flow's timer reads one of 1.1's worst thousand
endpoints better than sign-off, plus one hold buffer's delay at SS, so that a
hold buffer added after recovery cannot take a path under sign-off's zero.
``make lp-gap`` times 1.1's routed database in the flow's timer, on its own
extraction, at the endpoints that sign-off's slack table names (run 041):

========================================== ========
Figure                                     ps
========================================== ========
Sign-off, worst and 1,000th endpoint       +33.0, +129.4
Flow minus sign-off, mean and median       -8.8, -8.8
Flow minus sign-off, 99th percentile       +10.7
Flow minus sign-off, largest               +11.9
Hold buffer delay at SS, median            29.5
Hold buffer delay at SS, 95th percentile   45.3
========================================== ========

The flow's timer reads 961 of the 1,000 endpoints worse than sign-off, and 39
better by 5 to 11.9 ps. The stop margin is 12 ps plus 45 ps, 57 ps.

Levers and their budget
~~~~~~~~~~~~~~~~~~~~~~~

Each lever was tried before nleq_lp was laid out, on 1.1's databases where the
lever acts on a layout and in trial layouts of 1.1's RTL where it changes the
netlist (runs 041 and 042). The target of 93% needs 1.97 mW back, the aim of
90% 2.81 mW.

================================= ======================================= ========
Lever                             Trial                                   mW
================================= ======================================= ========
Scan chains by clock leaf         1.1's placement and tree, stitched       -0.13
                                  again and hold repaired again: 730 scan
                                  hold buffers fall to 114 at the tree;
                                  the fresh layout's 174 scan hold
                                  buffers draw 0.13 mW less than 1.1's
                                  1,080
Coefficient copy enable (RTL)     fresh layout with the patch against      -0.52
                                  one without: clock pins -0.33, clock
                                  sink pins -0.09, tree and flops' own
Post-route recovery by size       1.1's routed database: the router's own  -0.02
                                  recovery command changed no cell; the
                                  project's rounds took 1,490 cells a
                                  size down and 32.9 um² off
Synthesis with power as the goal  fresh layouts with the enable, with and   -0.29
                                  without, for 96 um² more cells
Small xp and x1p cells            fresh layouts with and without, both     -4.05
                                  with the enable and the power goal
================================= ======================================= ========

Downsizing buys almost nothing, because 1.1's logic already stands at the
smallest sizes that the layout allowed (x1, or x2 where x2 is the least), and
taking a repair buffer down leaves the wire that it drives. SDFHx4 flops,
which alone take more clock energy, are 91 of 4,845 in 1.1, worth about
0.05 mW, and the recovery takes them down where their paths allow. The
clock tree keeps 1.0's settings, since its cells and wires are 1.5 mW and the
sink pins, which no tree setting reaches, another 1.3 mW. The lever that
reaches the data side is the cell library: the xp and x1p sizes that 1.0
barred load their inputs much less than the x1 sizes (NAND2xp5 0.52 fF
against 1.03 fF for NAND2x1, INVxp67 0.46 fF against 0.64 fF for INVx1), and
NAND2xp5 is a third smaller than NAND2x1. 1.0 barred them
because they crowd the routing; the trial layout routed them without a
violation, and so does nleq_lp.

Recipe
~~~~~~

The recipe was fixed before the outline was sized (design review K3):

- RTL: 1.1's patched RTL with ``eco/coef_copy_enable.patch``, below.
- Synthesis: ``tools/synth_lp.tcl``, power as the goal at the workload's port
  activity (``make lp-activity``), the xp and x1p cells free except the HB
  delay cells, LVT only, and no clock gates but the RTL's, each with
  ``scan_en`` as its test enable (since run 043).
- Layout: 1.0's flow with the xp and x1p cells free in repair and the HB
  cells as hold buffers, the seven SRAM clock gates hung on leaf nets as in
  release 1.2, the scan chains ordered by clock leaf after the tree, and no
  threshold swaps.
- Recovery after routing (``flow/lp/recover.tcl``): rounds at steps of 80,
  40, 20, 10 and 5 ps above the 57 ps stop margin take every cell whose worst
  path has the margin and the step to spare one size down, where the smaller
  size is also narrower; give the first size back on every path under the
  margin; repair slew and load; route and extract the changes; and give back
  again what the new wires put under the margin. Hold is then repaired where
  it misses on the extracted wires, and the timing ECO of 1.0 follows in both
  modes.

Coefficient copy enable
~~~~~~~~~~~~~~~~~~~~~~~

``eco/coef_copy_enable.patch``, applied after the SRAM clock-gating patch,
changes ``nleq_coef_copy`` alone. The copy's clock gate opens when a beat
enters the window register and the rounded coefficients differ from the copy
(an OR of the 144 bits of ``rounded ^ copy_q``), and on reset. A load of an
equal value changes nothing, so the copy holds in every cycle what it holds in
1.1, and every register keeps its name and its value. The patched RTL is proved
equal to 1.1's patched RTL through its synthesized netlist (``make
lp-equiv-rtl``), and passes the locked testbench and sign-off's mutants of
the patched RTL. The locked testbench cannot tell the enable from 1.1's,
since the copies hold the same values, so a monitor of each copy's clocking
(``make lp-copy-gate``) checks it: outside reset a copy is clocked only in
cycles in which its value changes, and takes the rounded coefficients at
every beat at which they differ from it.

Outline of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

The recipe's first trial in 1.0's outline (run 042) held 5,384.0 um² of
standard cells and taps after routing, at 50.2%, below the band, so nleq_lp
gets an outline of its own, sized as 1.0's is. The floorplan script adds 3.6%
to ``FLOORPLAN_CELL_AREA`` for the tree and the hold buffers, so the part
gives it a trial's routed area less that allowance. The recipe then changed
(synthesis makes no clock gates of its own, run 043), and the outline was
sized again: the changed recipe's trial in 1.0's outline (``make
lp-outline-trial``) routed 5,305.6 um², so 5,121 um², and the part routed in
that outline at 54.53%, 0.03 points over the band, against 53.52% at 5,197
um². Utilization falls by about 0.013 points per um² between the two, which
puts 54.0% at 5,161 um². With 1.0's macros (2,574.9 um²):

::

   core area   = (5,161 x 1.036 + 2,574.9) / 0.54  = 14,670 um²
   core        = 148.500 x 98.820 um  (14,674.8 um², rows and sites snapped)
   die height  = core + 2.16 um north and south  = 103.140 um
   die width   = 1.5 x die height, side margins snapped to 0.432 um
               = core + 3.024 um east and west   = 154.548 um
   die         = 154.548 x 103.140 um  (15,940.1 um², 1.498 : 1)

The part routes there at 53.68% (run 044). The die is 7.7% smaller than 1.0's
17,260.6 um² and fits 1.0's slot. The arrangement is 1.0's: the history SRAMs
at the west end of the north and south edges, pins east, the context SRAMs at
the north centre back to back and at the south centre, each in 1.0's
orientation and as far from the core's west edge or centre line as in 1.0.
Inputs and reset are on the west edge and outputs on the east edge, in 1.0's
order, spread over the part's edges (``flow/c128/pins.tcl``). The floorplan
check holds the part to its die area (at most 1.0's), to each macro's
orientation and place in 1.0's arrangement (read from
``flow/lp/slot_1.0.def``, the outline, rows and macros of 1.0's final DEF)
and to the band, projecting the placed area by 2.6%, the growth from
placement to the routed design seen in the outline of 5,121 um². Sign-off
holds the ports and their order to 1.0's final DEF. A change of the recipe
sizes the outline again and writes a new LEF.
