SUMATRA-NLEQ interface
======================

The block has one clock, one synchronous reset, an input stream from carrier
recovery, an output stream to the soft demapper and scan ports. Both streams
are AXI4-Stream without TREADY, so the block takes every word it is given and
the receiver must take every word it is sent. Every input is sampled, and
every output changes, at the rising edge of ``clk``. You configure the block
in-band with packets in the input stream, and you read its state back through
the output stream.

In this description, edge e is the rising edge at which a word is sampled at
the input ports. A value that appears "after edge e+12" stands on the output
ports from just after edge e+12 to just after edge e+13, so the receiver
samples it at edge e+13. The arithmetic that turns input symbols into output
symbols is given in the specification, sections Number formats and Pipeline.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Port
     - Width
     - Dir
     - Use
   * - ``clk``
     - 1
     - in
     - clock, 888 ps in the func mode and 10 ns in the shift mode
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low
   * - ``s_axis_tvalid``
     - 1
     - in
     - a word is present
   * - ``s_axis_tdata``
     - 40
     - in
     - two symbols, or a configuration packet
   * - ``s_axis_tuser``
     - 4
     - in
     - word flags
   * - ``m_axis_tvalid``
     - 1
     - out
     - a word is present
   * - ``m_axis_tdata``
     - 48
     - out
     - two equalized symbols, or a readback word
   * - ``m_axis_tuser``
     - 4
     - out
     - word flags
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, held at 0 in functional operation
   * - ``scan_in``
     - 8
     - in
     - scan chain inputs, unused in the RTL
   * - ``scan_out``
     - 8
     - out
     - scan chain outputs, tied low in the RTL

Input stream
------------

A word is taken at every edge at which ``s_axis_tvalid`` and ``rst_n`` are
both high. While ``s_axis_tvalid`` is low, ``s_axis_tdata`` and
``s_axis_tuser`` are ignored. Lane 0 carries the earlier symbol of a beat.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field of a data word
   * - ``tdata[9:0]``
     - lane 0 I, 10-bit signed, LSB 2^-9
   * - ``tdata[19:10]``
     - lane 0 Q
   * - ``tdata[29:20]``
     - lane 1 I
   * - ``tdata[39:30]``
     - lane 1 Q
   * - ``tuser[0]``
     - 0 for a data word, 1 for a configuration word
   * - ``tuser[1]``
     - lane 0 carries a pilot symbol
   * - ``tuser[2]``
     - lane 1 carries a pilot symbol
   * - ``tuser[3]``
     - exclude the beat from adaptation (header and dummy symbols)

Output stream
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - ``tdata[11:0]``
     - lane 0 yI, 12-bit signed, LSB 2^-10, or a readback word
   * - ``tdata[23:12]``
     - lane 0 yQ
   * - ``tdata[35:24]``
     - lane 1 yI
   * - ``tdata[47:36]``
     - lane 1 yQ
   * - ``tuser[0]``
     - 0 for a data word, 1 for a readback word
   * - ``tuser[3:1]``
     - copied from the data word's ``s_axis_tuser[3:1]``, 0 for a readback

A data word or a readback sampled at edge e appears on the output after edge
e+12, in input order. Every other configuration word leaves its slot empty, so
the output is the input stream delayed by 12 cycles with those words removed.
``m_axis_tuser`` and ``m_axis_tdata`` load only with an output word and hold
it while ``m_axis_tvalid`` is low, so they do not toggle between words,
except at a reset (see Reset seen at the ports). Reset clears
``m_axis_tuser`` but not ``m_axis_tdata``. The block takes and returns a word every cycle, which is
2 symbols per cycle.

Configuration packets
---------------------

A word with ``s_axis_tuser[0]`` high is a configuration packet. Its kind is
``tdata[39:36]`` and its payload ``tdata[35:0]``. Payload bits that are not
listed, and ``s_axis_tuser[3:1]`` of a configuration word, are ignored. A
packet acts at the edge given in the last column, where e is its sampling
edge. It changes what every data word after it sees, and nothing that a word
before it sees.

.. list-table::
   :header-rows: 1
   :widths: 7 20 53 20

   * - Kind
     - Packet
     - Payload
     - Acts at edge
   * - 1
     - context switch
     - ``[7:0]`` context N, 0 to 255 (0 to 127 in the 128-context part)
     - e+8
   * - 2
     - coefficient load
     - ``[2:0]`` index j, ``[18:3]`` I and ``[34:19]`` Q, 16-bit signed,
       LSB 2^-14
     - e+8
   * - 3
     - coefficient readback
     - ``[2:0]`` index j
     - e+8 (sampled)
   * - 4
     - status readback
     - none
     - e+8 (sampled)
   * - 5
     - step size
     - ``[3:0]`` exponent s, step 2^-s
     - e+18
   * - 6
     - modulation
     - ``[1:0]`` 0 QPSK, 1 8PSK, 2 16APSK, 3 32APSK
     - e+13
   * - 7
     - ring radii
     - ``[1:0]`` ring r, 0 to 2, ``[13:2]`` radius R_r, 12-bit unsigned,
       LSB 2^-10, ``[29:14]`` threshold T_r, 16-bit unsigned, LSB 2^-12 in
       ``|y|²``
     - T_r at e+13, R_r at e+14
   * - 8
     - pilot point
     - ``[11:0]`` PI and ``[23:12]`` PQ, 12-bit signed, LSB 2^-10
     - e+14
   * - 9
     - adaptation freeze
     - ``[0]`` 1 frozen, 0 adapting
     - e+8

The edge e+8, at which a packet is captured into the W stage, is its R-time
edge. A bad packet has no effect except that it sets the sticky status bit
``bad_packet``, and it puts no word out. These packets are bad:

* kind 0, or 10 to 15
* a coefficient load or readback with j of 3M or more (j of 6 or 7 with
  ``WINDOW`` = 2, 3 to 7 with ``WINDOW`` = 1)
* ring radii with r = 3
* in the 128-context part of release 1.4, a context switch with N of 128 to
  255

A bad context switch is never accepted and never dropped. It leaves
``switch_dropped`` as it is, reads and saves no context, cancels no update,
and does not restart the count of cycles since the last accepted switch.

Registers
---------

The table lists the state that you can set or observe. Registers marked
"output only" are seen through their effect on the output symbols.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 18 16 16

   * - Register
     - Width
     - Format
     - After reset
     - Written by
     - Seen in
   * - coefficient c_j, j = 0 to 3M-1
     - 2 x 16
     - signed, LSB 2^-14
     - identity, c_0 = (16384, 0), others (0, 0)
     - update, load, restore
     - coefficient readback
   * - active context
     - 8
     - 0 to 255 (0 to 127, bit 7 at 0, in the 128-context part)
     - 0
     - context switch
     - both readbacks
   * - written flags
     - 256 x 1 (128 x 1 in the 128-context part)
     - one per context
     - all 0
     - save at a switch
     - status (active context's flag)
   * - index k
     - 3
     - 0 to 3M-1
     - 0
     - adapting beat
     - status
   * - frozen
     - 1
     - 1 frozen
     - 0
     - adaptation freeze
     - status
   * - ``switch_dropped``
     - 1
     - sticky
     - 0
     - dropped switch
     - status
   * - ``bad_packet``
     - 1
     - sticky
     - 0
     - bad packet
     - status
   * - ``clipped`` (release 1.3)
     - 1
     - per dwell
     - 0
     - clipping update, accepted switch
     - status
   * - ``clipped_previous`` (release 1.3)
     - 1
     - per dwell
     - 0
     - accepted switch
     - status
   * - step exponent s
     - 4
     - 0 to 15
     - 8
     - step size
     - output only
   * - modulation
     - 2
     - code
     - 0 (QPSK)
     - modulation
     - output only
   * - radii R0, R1, R2
     - 12 each
     - unsigned, LSB 2^-10
     - 256, 512, 768
     - ring radii
     - output only
   * - thresholds T0, T1, T2
     - 16 each
     - unsigned, LSB 2^-12
     - 0, 576, 1600
     - ring radii
     - output only (T0 unused)
   * - pilot point PI, PQ
     - 12 each
     - signed, LSB 2^-10
     - 181, 181
     - pilot point
     - output only
   * - context words
     - 256 x 192 (128 x 192 in the 128-context part)
     - coefficient set
     - kept, not reset
     - save at a switch
     - through a restore

A sticky bit is set at the R-time edge of the packet that sets it, so a status
readback sees the bits set by every packet ahead of it and by none after it.
Only reset clears the sticky bits. A context holds the coefficient set only.
The index k, the step size, the modulation, the radii, the thresholds, the
pilot point and the freeze are not part of it and are not changed by a switch.

In release 1.3 the status readback also tells you whether the coefficient
accumulate has saturated. ``clipped`` is set at the edge at which an adapting
beat writes coefficient k (edge e+19 of a beat sampled at edge e) when the
17-bit sum of the coefficient and its rounded, saturated step leaves the
16-bit range in cI or cQ, so that the written value is limited to 32767 or
-32768. An update that is not written sets nothing: excluded beats, beats
that pass while adaptation is frozen, and updates that a load of the same
coefficient or an accepted switch cancels. At the R-time edge of every
accepted switch ``clipped`` is copied into ``clipped_previous`` and cleared,
so ``clipped`` covers the current dwell and ``clipped_previous`` the dwell
that the last accepted switch ended, whose context you know because you sent
the switch. A dropped switch changes neither bit, and reset clears both. You
can therefore find a context whose adaptation diverges, for example with a
step size that is too large, without a reset, which would discard the
adaptation of every context. To learn whether a dwell clipped, read the
status between the switch that ends the dwell and the next accepted switch,
and look at ``clipped_previous``. Releases 1.0 to 1.2 return 0 in both bits.

Readback words
--------------

A readback response has ``m_axis_tuser`` = 4'b0001 and appears in the
readback's own slot, after edge e+12. Its fields are the values as they were
just before the R-time edge e+8.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Coefficient readback
   * - ``[15:0]``
     - cI of coefficient j
   * - ``[31:16]``
     - cQ of coefficient j
   * - ``[34:32]``
     - j
   * - ``[35]``
     - 0
   * - ``[39:36]``
     - 3
   * - ``[47:40]``
     - active context

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Status readback
   * - ``[7:0]``
     - active context
   * - ``[10:8]``
     - index k, the index that the next adapting beat takes
   * - ``[11]``
     - frozen
   * - ``[12]``
     - written flag of the active context
   * - ``[13]``
     - ``switch_dropped``
   * - ``[14]``
     - ``bad_packet``
   * - ``[16:15]``
     - ``WINDOW`` (1 or 2)
   * - ``[17]``
     - ``clipped``, an update of the current dwell was limited (release 1.3)
   * - ``[18]``
     - ``clipped_previous``, an update of the dwell that the last accepted
       switch ended was limited (release 1.3)
   * - ``[19]``
     - ``contexts_128``, 1 in the 128-context part of release 1.4 and 0 in
       every other release
   * - ``[35:20]``
     - 0
   * - ``[39:36]``
     - 4
   * - ``[47:40]``
     - 0

Like every other field, the two clip bits are the values just before the
readback's R-time edge (e+8). A readback sampled at edge e reports the clips
of adapting beats sampled at edge e-12 or earlier, whose updates are written
at edge e+7 or earlier. A clip written at the R-time edge itself is reported
by the next status readback.

Adaptation
----------

A data word adapts when its ``s_axis_tuser[3]`` is low and adaptation is not
frozen at its edge e+8. An adapting beat is given the index k at edge e+8, k
then advances modulo 3M, and the beat updates coefficient k at edge e+19. That
update is first used by a data word sampled at edge e+12. Excluded beats, and
beats that pass while adaptation is frozen, still produce output and still
enter the window and the history, but they leave k unchanged. You select the
step size 2^-s with the step size packet.

Context switch
--------------

A switch to context N sampled at edge e acts at its R-time edge E = e+8:

#. The active set, as it is before edge E, is saved to the active context, and
   that context's written flag is set.
#. If N is not the active context, the set becomes the saved set of N when N's
   written flag is set, or the identity set when it is clear, and N becomes
   the active context. If N is the active context, the set is kept.
#. Every update still pending, one whose write is at edge E or later, is
   cancelled, for every coefficient.

Updates written at edges up to E-1 are part of the saved set. Every data word
sampled after e uses the new set.

A switch sampled at edge e+1 to e+6, where e is the sampling edge of the last
accepted switch, is dropped. It reads, saves, restores and cancels nothing, and it sets
``switch_dropped``. A dropped switch does not restart the count, and switches
accepted before a reset do not count.

Coefficient load
----------------

A load of coefficient j with the value L acts at its R-time edge E = e+8.
After edge E, c_j is L, and every pending update of c_j, one from a beat ahead
of the load whose write is at edge E or later, is cancelled. Pending updates
of other coefficients are kept. Data words sampled after e use the copy of L
and update it in the usual way.

Requests that meet
------------------

This section gives the outcome wherever two requests can meet on one register,
memory or slot.

Load and update of one coefficient
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The offset is the edge of the update's write minus the load's R-time edge E.
A beat sampled after the load writes at E+12 at the earliest, so every update
with an offset from 0 to 11 comes from a beat ahead of the load.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Offset
     - Updating beat sampled at
     - Outcome
   * - -2
     - e-13
     - applied at E-2, then overwritten, c_j = L after E
   * - -1
     - e-12
     - applied at E-1, then overwritten, c_j = L after E
   * - 0
     - e-11
     - cancelled, c_j = L after E
   * - +1
     - e-10
     - cancelled, c_j stays L
   * - +2
     - e-9
     - cancelled, c_j stays L
   * - +12 or more
     - e+1 or later
     - applied to L

A coefficient readback of j sampled 1 to 12 cycles after the load therefore
returns exactly L.

Readback and update of one coefficient
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A readback at R-time edge E returns c_j as it is before edge E. It cancels
nothing.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Offset
     - Outcome
   * - -1 or less
     - the update is included in the readback
   * - 0
     - the update is applied at E but not included in the readback
   * - +1 or more
     - the update is applied later and not included

A readback does not wait for updates in flight, so the updates of up to 11
beats ahead of it may be missing from the value it returns.

Context switches
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two switches 7 or more cycles apart
     - both act
   * - a switch 1 to 6 cycles after the last accepted switch
     - dropped, ``switch_dropped`` set, the earlier switch acts alone
   * - a switch to the active context
     - set saved and kept, written flag set, every pending update cancelled
   * - a switch to a context never saved since reset
     - active set saved, identity set loaded, every pending update cancelled
   * - a switch after reset to a context saved before it
     - identity set loaded, because reset clears every written flag
   * - a load or readback after a switch
     - acts on the new set
   * - updates of beats ahead of the switch
     - saved with the set if written at E-1 or earlier, cancelled if written
       at E or later
   * - a switch to context 128 to 255 in the 128-context part
     - bad, ``bad_packet`` set, nothing else changes
   * - a bad switch 1 to 6 cycles after the last accepted switch, in the
       128-context part
     - bad, ``bad_packet`` set, ``switch_dropped`` unchanged, the earlier
       switch acts alone
   * - an accepted switch, a bad switch, and a switch 7 cycles after the
       accepted one, in the 128-context part
     - the first and the last act, because the bad switch does not restart
       the count
   * - a bad switch at the first edge with ``rst_n`` high after a reset, in the
       128-context part
     - bad, ``bad_packet`` set, and a good switch one cycle later acts

The context SRAMs have one port, and only switches use it, with a read at
edge e+2 and a write at edge e+8. Accepted switches are at least 7 cycles
apart, so the later read is at least one edge after the earlier write and
returns the word that it saved. The register files of the 128-context part
take the read on their read port and the write on their write port at the same
edges, so the same holds there, and a read and a write never meet on one
address at one edge.

Freeze and load
~~~~~~~~~~~~~~~

After a freeze followed by a load of c_j, c_j stays exactly at the loaded
value until adaptation is resumed. The load cancels the pending updates of
c_j from beats ahead of the freeze, and beats after the freeze do not adapt.
Those beats ahead still update the other coefficients. After a load followed
by a freeze, the beats between the two adapt c_j in the usual way.

Clip flags (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~

The offset is the edge at which the clipping update is written minus the
R-time edge E of the other request.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Case
     - Offset
     - Outcome
   * - status readback (release 1.3)
     - -1 or less
     - ``clipped`` is 1 in the readback
   * - status readback (release 1.3)
     - 0 or more
     - not in this readback, which returns the bits as they were before E
   * - load of the same coefficient (release 1.3)
     - -1 or less
     - the update is written and sets ``clipped``, then the load overwrites
       the coefficient
   * - load of the same coefficient (release 1.3)
     - 0 to +11
     - the update is cancelled and ``clipped`` is not set
   * - load of another coefficient (release 1.3)
     - any
     - the update is written and sets ``clipped``
   * - accepted switch (release 1.3)
     - -1 or less
     - ``clipped`` is set at the write, and at E it is copied into
       ``clipped_previous`` and cleared
   * - accepted switch (release 1.3)
     - 0 to +11
     - the update is cancelled and sets nothing, and at E
       ``clipped_previous`` takes the value that ``clipped`` had before E
   * - dropped switch (release 1.3)
     -
     - neither bit changes
   * - excluded beat, or a beat that finds adaptation frozen at its edge e+8
       (release 1.3)
     -
     - no update, so ``clipped`` is not set, even from a coefficient at its
       limit
   * - reset with ``rst_n`` low at edges t0 to t1 (release 1.3)
     -
     - the updates of beats in flight are never written, and a status
       readback sampled at edge t1+1 returns 0 in both bits

Every update written from edge E to E+11 of an accepted switch comes from a
beat ahead of the switch and is cancelled, and a switch sampled 1 to 6 cycles
after an accepted one is dropped. ``clipped`` is therefore always 0 at the
R-time edge of a dropped switch, and only ``clipped_previous`` shows that a
dropped switch changed nothing.

Other meetings
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - configuration word at the first edge with ``rst_n`` high after a reset
     - processed, acting on the reset values
   * - bad packet
     - no effect, ``bad_packet`` set, an empty output slot
   * - packets of different kinds in consecutive cycles
     - each acts at its own edge in stream order, and no two meet on one
       register
   * - two ring radii packets for one ring
     - the later one holds for every data word after it
   * - readback response and data words
     - never meet, since the response takes its packet's own slot
   * - history SRAM read and write
     - never on one address, because the read trails the write by at most
       6 beats
   * - reset and any request
     - reset wins, and a word in flight is discarded with no output

Reset seen at the ports
-----------------------

One edge with ``rst_n`` low is enough for a full reset. Let ``rst_n`` be
sampled low at edges t0 to t1.

* Words sampled at edges t0 to t1 are dropped.
* The last output of a word sampled before t0 appears after edge t0-1.
* ``m_axis_tvalid`` and ``m_axis_tuser`` are 0 after every edge from t0 on,
  until a word sampled at t1+1 or later reaches the output, after edge t1+13
  at the earliest.
* A word sampled at edge t1+1 is processed normally, data or configuration.
* After edge t1+1, every register holds its reset value from the table in
  section Registers until a word changes it. The context SRAMs keep their
  contents, but every written flag is clear.
* ``m_axis_tdata`` is not reset, and it may change after edges t0 and t0+1
  while ``m_axis_tvalid`` is low.

At power-up ``m_axis_tvalid`` and ``m_axis_tuser`` are unknown until the first
edge with ``rst_n`` low,
and ``clk`` must run during reset. For the first data word after a reset, lane
0 takes a zero older tap. If that word adapts, it updates coefficient 0,
because k restarts at 0, so its gradient never uses an older regressor.

SRAM clocks in release 1.1
--------------------------

In release 1.1 each SRAM clock pin is gated by the enable of its own port, so
each macro sees only the clock edges at which it is accessed: a context macro
at the read (edge e+2) and the write (edge e+8) of an accepted switch, a
history write port at edge e+8 of every data beat, and a history read port at
edge e+14 of every adapting beat. Everything that you see at the ports and in
the registers is the same as in release 1.0, cycle by cycle, for these
reasons:

* The gate and the macro take the same enable, a registered signal, so the
  gate passes an edge exactly when the macro acts at it. A macro acts only at
  an edge with its enable high, so each edge that the gate removes is one at
  which the macro did nothing.
* The read data of a macro holds between its accesses in both releases. The
  wrapper's ``read_done`` flag, and its output register behind a gate of its
  own, stay on the ungated clock, and the output register loads the read data
  in the cycle after a read, as before.
* Reset leaves the SRAM contents as they are in both releases. While
  ``scan_en`` is high every gate is open and the wrappers hold the port
  enables low, so the macros are neither read nor written during shift.

The outcomes under Requests that meet, the context SRAM's single port
included, therefore hold for release 1.1 as they are. The testbench passes
unchanged on the patched RTL and on the netlist of release 1.1, and
that netlist is proved equal to the patched RTL with ``scan_en`` held at 0
(run 022).

The 128-context part of release 1.4
------------------------------------

Release 1.4 adds a smaller part for gateways that hop between at most 128
beams per channel. It has release 1.3's ports, function and latencies, with
these differences:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - 128-context part
   * - context N of a switch
     - 0 to 127; a switch to 128 to 255 is a bad packet
   * - active context in both readbacks
     - 8 bits, bit 7 always 0
   * - written flags and context words
     - 128 each
   * - status bit ``[19]``
     - 1, so that one firmware can tell the parts apart
   * - context memories
     - three 128x64 register files, each with a read port for the restore
       at e+2 and a write port for the save at e+8

Every other outcome under Requests that meet, every latency and every other
status bit is release 1.3's, cycle for cycle. The RTL holds both parts. The top
parameter ``CONTEXTS`` is 256 by default, and 128 gives this part. With 256 the
RTL is proven equal to release 1.3's (run 036).

