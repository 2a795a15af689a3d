Interface
=========

Knysna-BSC takes 64-bit command words from the tracking processor on
``fabric_clk`` and, on each accepted refresh strobe, sends 8,192 weight codes
to the front-end link on ``core_clk``, 32 codes a cycle. This page gives what
is seen at the ports of ``bsc_top`` and ``bsc_tile``, the commands, the state
that they write, the arithmetic of every code and the behaviour under reset.
It is complete enough to write a testbench and a reference model from.

All figures below are for ``BEAMS_PER_PASS`` = 4, which is the signed-off
configuration. The value 2 is described in its own section. Revision B adds
one command, ABORT, and everything else on this page holds for both
revisions.


Ports of bsc_top
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 115 MHz (8.695 ns)
   * - ``core_rst_n``
     - in
     - 1
     -
     - core domain reset, active low, asynchronous to both clocks
   * - ``fabric_clk``
     - in
     - 1
     -
     - packet clock, 50 MHz (20 ns), asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     -
     - fabric domain reset, active low, asynchronous to both clocks
   * - ``pkt_data``
     - in
     - 64
     - fabric
     - command word
   * - ``pkt_valid``
     - in
     - 1
     - fabric
     - ``pkt_data`` holds a word
   * - ``pkt_ready``
     - out
     - 1
     - fabric
     - the block takes a word at this edge if ``pkt_valid`` is high
   * - ``refresh_strobe``
     - in
     - 1
     - core
     - refresh request, raised by the frame timer
   * - ``code_data``
     - out
     - 352
     - core
     - 32 codes of 11 bits
   * - ``code_index``
     - out
     - 8
     - core
     - step number k of the codes on ``code_data``
   * - ``code_valid``
     - out
     - 1
     - core
     - ``code_data`` and ``code_index`` hold a new step. Read by the link
       partition, and by the frame timer to see whether its strobe started a
       refresh
   * - ``scan_en``
     - in
     - 1
     - scan
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - scan
     - 1 bypasses the reset synchronizers for test, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - scan
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan
     - scan chain outputs

Every input and output is sampled or launched on the rising edge of its
clock. ``pkt_ready`` and every core output come straight from a register.
In functional operation ``scan_en`` and ``test_mode`` are held at 0 and
``scan_out`` carries no meaning.


Packet port
-----------

A word is transferred at a rising edge of ``fabric_clk`` at which both
``pkt_valid`` and ``pkt_ready`` are high. Nothing else is transferred, so the
host may change ``pkt_data`` freely while ``pkt_valid`` is low, may raise
``pkt_valid`` at any time, and may drop ``pkt_valid`` or change ``pkt_data``
at any edge at which ``pkt_ready`` is low. ``pkt_ready`` does not depend on
``pkt_valid`` in the same cycle.

The words cross into the core domain through an 8-word dual-clock FIFO.
``pkt_ready`` is low while the FIFO is full, and around a reset as section
Resets gives. After the decoder takes a word from a full FIFO, ``pkt_ready``
rises within five fabric edges. With the decoder free, the FIFO is drained at
one word per core cycle, faster than the host can fill it (one word per 20
ns), so ``pkt_ready`` only falls when the decoder waits, as described under
Command execution.


Commands
--------

Each word is one command, with its opcode in bits [63:60]. Bits not listed are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 16 40 36

   * - opcode
     - command
     - fields
     - effect
   * - 1
     - SET_BEAM
     - beam [57:56], row_inc [47:24], col_inc [23:0]
     - writes the beam's two increments into the shadow set
   * - 2
     - SET_TEMP
     - temperature [9:0]
     - writes the temperature into the shadow set
   * - 3
     - ARM
     - bin [1:0]
     - writes the frequency bin into the shadow set and sets ``armed``
   * - 4
     - CAL_WRITE
     - bin [49:48], pol [44], element [41:32], entry [31:0]
     - writes one calibration entry
   * - 5
     - TAPER_WRITE
     - axis [44] (0 row, 1 column), index [36:32], value [7:0]
     - writes one taper value
   * - 6
     - ABORT (revision B only)
     -
     - clears ``armed``, see Revision B
   * - 0, 7 to 15 (and 6 in revision A)
     - none
     -
     - the word is taken and dropped

The increments are unsigned 24-bit phase steps in units of 2\ :sup:`-24`
turn. The temperature is a 10-bit two's complement number of 0.25 C steps
from the calibration temperature. Taper values are unsigned, in 1/8 of an
attenuator step.


State
-----

The host cannot read any state back. What it writes is held as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - state
     - content
     - written by
   * - shadow set
     - row_inc(b), col_inc(b) for b = 0 to 3, temperature, bin
     - SET_BEAM, SET_TEMP, ARM
   * - active set
     - a copy of the shadow set
     - an accepted strobe (the commit)
   * - ``armed``
     - 1 bit
     - set by ARM, cleared by the commit, an ABORT (revision B), a core reset
       or a fabric reset
   * - ``busy``
     - 1 bit
     - set by the commit, cleared when the last code of the refresh is driven
   * - calibration table
     - 1,024 elements x 2 polarizations x 4 bins x 32 bits
     - CAL_WRITE
   * - row taper, column taper
     - 32 + 32 values of 8 bits
     - TAPER_WRITE

A core reset clears the shadow set, the active set, ``armed``, ``busy`` and
both tapers to 0. The calibration table is not reset, and an entry is
undefined until it has been written. A fabric reset alone clears only
``armed``.

The calibration entry of element e, polarization p and bin q holds four
two's complement fields:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - bits
     - field
     - unit
   * - [31:20]
     - phase offset, 12 bits
     - 2\ :sup:`-12` turn
   * - [19:14]
     - phase temperature coefficient, 6 bits
     - applied as below
   * - [13:6]
     - gain trim, 8 bits
     - 1/8 attenuator step
   * - [5:0]
     - gain temperature coefficient, 6 bits
     - applied as below


Command execution
-----------------

Commands execute one at a time in the order in which they were transferred.
A command that cannot execute yet waits at the head of the queue, and every
later command waits behind it. A command waits while any of these holds:

* ``armed`` is 1 (every command behind an ARM waits for the commit or a
  reset), unless it is an ABORT of revision B;
* it is a TAPER_WRITE and ``busy`` is 1;
* it is a CAL_WRITE to the half of the table that the running refresh reads
  (bin[1] equal to bin[1] of the active set) and ``busy`` is 1.

A CAL_WRITE to the other half and every SET_BEAM, SET_TEMP and unknown word
execute during a refresh. An executed command takes one core cycle, so the
decoder executes at most one command per cycle.

ARM closes a frame. The host sends a frame as its SET_BEAM, SET_TEMP,
CAL_WRITE and TAPER_WRITE commands, then ARM. Because nothing passes an ARM,
the set committed by a strobe is always exactly the frame that the ARM closed,
and every table write sent ahead of that ARM is seen by the refresh. A table
write sent behind it is not: it waits for the commit and then, if it targets
what the refresh reads, for the end of the refresh. An armed block leaves that
state only through the commit, a core reset, a fabric reset or, in revision
B, an ABORT.


Refresh
-------

``refresh_strobe`` is sampled at every rising edge of ``core_clk``, and every
edge that samples it high is one strobe. Let n be that edge. The strobe is
accepted when ``armed`` is 1 and ``busy`` is 0 in the cycle that follows edge
n. Otherwise it is ignored and has no effect at all. An accepted strobe
commits at edge n+1: the shadow set is copied to the active set, ``armed`` is
cleared and ``busy`` is set. The refresh then runs 256 steps from the active
set.

Code k (k = 0 to 255) is driven at ``code_data`` with ``code_index`` = k and
``code_valid`` = 1 from edge n + 11 + k, and is sampled by the link at edge
n + 12 + k. The latency from the strobe edge to the first code that the link
samples is therefore 12 cycles, and to the last one 267 cycles. It is the same
for every step, every lane and both halves of the table. ``busy`` clears at
edge n + 266, as the last code is driven.

While ``code_valid`` is 0, ``code_data`` and ``code_index`` keep the values of
the last step (0 after a core reset).


Strobe timing
-------------

A strobe sampled at edge m is accepted when all three of these hold:

* m is at least n' + 266, where n' is the edge of the previous accepted strobe;
* m is at least a + 8, where a is the first core edge after the fabric edge
  that transferred this frame's ARM;
* if the frame holds a word that waits on ``busy`` (a TAPER_WRITE, or a
  CAL_WRITE to the half that the previous refresh reads), m is at least
  n' + 266 + C + 2, where C is the number of words from the first such word
  through this frame's ARM.

The second term covers the FIFO crossing of the ARM itself. The third covers
the commands that wait on ``busy`` and then execute at one a cycle, even when
they are still outside the FIFO as ``busy`` clears. With no waiting word and
the ARM sent early, the minimum strobe period is 266 cycles.

While the head of the queue waits, the block takes at most nine words: eight
in the FIFO and one at the head.

A strobe earlier than n' + 266 is always ignored (``busy``), and so is any
strobe when no ARM has been sent since the last commit. Between those bounds
and the ones above, the outcome depends on the FIFO crossing: the strobe is
either ignored or accepted, and a refresh that starts always uses the frame
closed by the ARM. The frame timer sees the outcome on ``code_valid`` 12
cycles later and strobes again if it was ignored.


Lanes, steps and elements
-------------------------

The panel has 32 rows R and 32 columns c, and element e = 32 R + c. At step k
lane L (L = 0 to 3, one per tile) works on row R = 4 (k >> 5) + L and column
c = k & 31, so the four lanes cover four adjacent rows and share a column.
Each lane produces two polarizations p and four beams b per step.

Code slot j = 4 p + b of lane L is ``code_data[(8 L + j) * 11 +: 11]``, and
holds {phase code [5:0], attenuator code [4:0]}. Bits [10:5] of a slot are the
phase code and bits [4:0] the attenuator code.

For example, code slot 13 (p = 1, b = 1) of lane 2 at step k = 37 is element
32 * 6 + 5 = 197, polarization 1, beam 1, at ``code_data[286:276]``.


Arithmetic
----------

All quantities are two's complement unless named unsigned. ``>>>`` is an
arithmetic right shift, which truncates towards minus infinity. Phase is
modulo 2\ :sup:`24` (one turn).

The active set gives row_inc(b), col_inc(b), the temperature T (10 bits) and
the bin q. For element e = 32 R + c, polarization p and beam b, with the entry
E of (e, p, q):

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - quantity
     - definition
     - width
   * - seed(b, R)
     - R * row_inc(b) mod 2\ :sup:`24`
     - 24, unsigned
   * - acc(b, R, c)
     - seed(b, R) + c * col_inc(b) mod 2\ :sup:`24`
     - 24, unsigned
   * - phase product
     - E[19:14] * T
     - 16
   * - phase offset o(p)
     - (E[31:20] << 12) + (((E[19:14] * T) >>> 2) << 8), mod 2\ :sup:`24`
     - 24, unsigned
   * - gain product
     - E[5:0] * T
     - 16
   * - gain g(p)
     - E[13:6] + ((E[5:0] * T) >>> 7)
     - 10
   * - taper sum
     - row_taper[R] + col_taper[c]
     - 9, unsigned
   * - attenuation a(p)
     - g(p) + taper sum
     - 11
   * - attenuator code
     - clamp((a(p) + 4) >>> 3, 0, 31)
     - 5, unsigned
   * - phase sum s(b, p)
     - acc(b, R, c) + o(p) mod 2\ :sup:`24`
     - 24, unsigned
   * - t(b, p)
     - s(b, p) + r(b, p) + 2\ :sup:`17` mod 2\ :sup:`24`
     - 24, unsigned
   * - phase code
     - t[23:18]
     - 6, unsigned
   * - next residual r(b, p)
     - t[17:0] - 2\ :sup:`17`
     - 18

Each lane keeps its own residual r(b, p) for each beam and polarization,
eight in all. The residual is 0 at column 0 of every row and carries from
column c to column c + 1 of the same row and lane. The phase code is
therefore round half up of (s + r) / 2\ :sup:`18`, and the residual is the
error left by that rounding. The attenuator code depends on element and
polarization only, and is the same in the four beam slots of a polarization.
It carries no residual.

A worked example: row_inc(0) = 0x000100, col_inc(0) = 0x040000, T = -3, and
for element 0, polarization 0, E = 0xFFF0_4070 (offset -1, phase coefficient
1, gain trim 1, gain coefficient -16). Then acc = 0, the phase product is -3,
o = -4096 + ((-3) >>> 2) * 256 = -4096 - 256 = 0xFFEF00, s = 0xFFEF00,
t = 0xFFEF00 + 0 + 0x020000 = 0x01EF00 mod 2\ :sup:`24`, so the phase code is
0 and the next residual is 0x01EF00 - 0x020000 = -4,352. The gain product is
48, g = 1 + (48 >>> 7) = 1, and with a zero taper the attenuator code is
(1 + 4) >>> 3 = 0.


Resets
------

``core_rst_n`` and ``fabric_rst_n`` may fall and rise at any time. Each is
sampled by a synchronizer of its own domain, so its domain enters reset and
leaves it at a clock edge, and every register of that domain clears at one
edge. Each reset must be held low for at least 200 ns with both clocks
running, which is 10 fabric cycles and more than 23 core cycles. That time
covers the domain's own synchronizer, the synchronizer that carries the reset
to the other half of the FIFO, and the FIFO pointer synchronizers that must
carry the cleared pointers back. A shorter pulse of ``fabric_rst_n`` may lose
words or leave some in the FIFO, but every command that executes is still a
whole word that the host sent, and executes once, in the order sent.

A core reset alone

* stops a running refresh: ``code_valid`` falls within three core edges after
  ``core_rst_n`` falls, and ``code_data`` and ``code_index`` become 0;
* clears the shadow and active sets, ``armed``, ``busy``, both tapers, and
  every word in the FIFO and the decoder;
* leaves the calibration entries intact, because the SRAM inputs change only
  at a clock edge and an access already presented to an SRAM completes. A
  CAL_WRITE that executed before ``core_rst_n`` fell is kept, one that
  executes at the first core edge after it may be kept or lost, and any later
  one is lost. The host can count on a CAL_WRITE sent ahead of an ARM whose
  refresh the frame timer has seen start;
* drops ``pkt_ready`` within five fabric edges after ``core_rst_n`` falls. A
  word transferred in that window is lost.

A fabric reset alone

* drops ``pkt_ready`` within three fabric edges after ``fabric_rst_n`` falls,
  and empties the FIFO, so a word transferred in that window is lost;
* on the core side, within five core edges after ``fabric_rst_n`` falls,
  discards a command that waits at the head of the queue and clears
  ``armed``;
* keeps the shadow and active sets, the tables, and every effect of a command
  that has executed, and lets a running refresh finish. An ARM transferred
  shortly before ``fabric_rst_n`` falls can still execute before ``armed`` is
  cleared, and a strobe accepted before that clear, or in the same cycle,
  starts a refresh of that frame as usual.

After a fabric reset the host resends every word that it sent after the ARM
of the last frame whose refresh the frame timer has seen start by the time
``fabric_rst_n`` rises. The resend leaves out every ARM that the host has
cancelled, by an ABORT right behind it (with that ABORT) or, in revision A,
by this fabric reset. After a core reset the host resends the whole setup,
table writes included for entries that it cannot be sure were written. Both
resets together act as a core reset. Where the two overlap, the block acts
as for a fabric reset alone until ``core_rst_n`` falls, and as for a core
reset from then on.

After the last reset rises, ``pkt_ready`` rises within 12 fabric cycles, and a
word transferred at the first edge with ``pkt_ready`` high is executed. The
core domain leaves reset at the second core edge after ``core_rst_n`` rises,
and the fabric domain at the second fabric edge after ``fabric_rst_n``
rises.
A strobe in the first core cycles after that is ignored, since ``armed`` is
0. No port accepts a word while the logic behind it is in reset.


Revision B
----------

Revision B adds ABORT (opcode 6, no fields). It cancels the commit of the
frame that the last ARM closed, without a reset. In revision A the host can
only do that with a fabric reset, which also empties the FIFO.

ABORT clears ``armed`` and nothing else. The frame's CAL_WRITE and
TAPER_WRITE words executed before its ARM, so they stay in the tables and the
next refresh reads them, and the shadow set keeps the frame's increments,
temperature and bin. To replace a cancelled frame the host sends a whole new
frame and ARM after the ABORT, and rewrites any table entry that it wants
back.

Execution
~~~~~~~~~

ABORT is the one command that does not wait on ``armed``, and it does not
wait on ``busy`` either. At the head of the queue with ``armed`` = 1 it
executes in one core cycle and clears ``armed`` at the edge that ends that
cycle. With ``armed`` = 0 it is taken and dropped, as opcode 6 is in
revision A.

Commands still execute in the order in which they were transferred, so an
ABORT cancels only when it is the first word transferred after the ARM. Behind
any other word it waits as in revision A, because that word waits on
``armed``. After the commit it finds ``armed`` = 0 and is dropped. For
example:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - words sent after a commit
     - outcome
   * - ARM, ABORT
     - the frame is cancelled, and strobes are ignored until the next ARM
   * - ARM, ABORT, SET_BEAM, ARM
     - the first frame is cancelled, and the next strobe commits the second,
       which keeps every shadow value of the first that SET_BEAM does not
       overwrite
   * - ARM, ABORT, ABORT
     - the frame is cancelled, and the second ABORT is dropped
   * - ARM, SET_TEMP, ABORT
     - the next strobe commits the frame, then SET_TEMP executes and the
       ABORT is dropped
   * - ABORT, ARM
     - the ABORT is dropped, and the next strobe commits the frame

Commit and strobe timing
~~~~~~~~~~~~~~~~~~~~~~~~

The rule for accepting a strobe is unchanged. A strobe accepted in the cycle
in which the ABORT executes, or earlier, commits the frame and the refresh
runs. An ABORT that reaches the head after such a commit finds ``armed`` = 0
and is dropped. Either way ``armed`` is 0 afterwards, and the host sees on
``code_valid``, 12 cycles after its strobe as before, whether a refresh
started.

Let b be the first core edge after the fabric edge that transferred the
ABORT, and let it be the first word behind the ARM. The ABORT reaches the
head of the queue at edge b + 3 at the earliest and executes in the cycle
after, so it clears ``armed`` at edge b + 4 at the earliest. A strobe sampled
at edge b + 3 or earlier is therefore handled as if the ABORT had not been
sent. A strobe sampled at edge m is ignored when m meets the three bounds of
Strobe timing with the ABORT in place of the ARM:

* m is at least b + 8;
* m is at least n' + 266;
* if a word that waits on ``busy`` lies between the previous commit's ARM and
  the ABORT, m is at least n' + 266 + C + 2, where C counts the words from
  the first such word through the ABORT.

Between these bounds the strobe is either accepted or ignored. When a new
frame and ARM follow the ABORT closely, a strobe accepted there commits
either the cancelled frame or the new one. In the first case the ABORT is
dropped and the new frame waits for the next strobe. Where the host must know
which frame ran, the frame timer sends no strobe between edge b + 4 and the
bounds above.

Refresh and busy
~~~~~~~~~~~~~~~~

During a refresh the ABORT executes as soon as it reaches the head behind
the ARM of the next frame, so the frame is cancelled before ``busy`` clears
and the first strobe after the refresh is ignored. An ARM that waits behind
an armed frame executes in the cycle after that frame's commit, and an ABORT
right behind it in the next cycle, within the refresh that the commit
started, so no strobe can take its frame. Table writes that wait on ``busy``
ahead of the ARM hold the ARM and the ABORT until the refresh ends, which the
third bound above covers.

Around a reset
~~~~~~~~~~~~~~

Every reset clears ``armed``, so an ABORT has nothing left to cancel after
one.

* A core reset alone clears every word in the FIFO and the decoder, so an
  ABORT still queued when ``core_rst_n`` falls is lost with the frame ahead of
  it, and no frame is armed after the reset.
* A fabric reset alone empties the FIFO and discards the head of the queue.
  An ABORT that executes before the fabric reset clears ``armed`` cancels as
  usual, and one discarded by the reset changes nothing, because the reset
  clears ``armed`` within five core edges itself. A strobe accepted before
  that clear commits the frame as described under Resets. The resend leaves
  out every ARM that the host has cancelled, by an ABORT right behind it
  (with that ABORT) or, in revision A, by this fabric reset.
* Both resets together act as a core reset.

While a reset is asserted no word is transferred (``pkt_ready`` is low), and
a word transferred in the window after a reset input falls is lost. After
each reset ends, whether core alone, fabric alone or both, ``armed`` is 0. An
ABORT transferred at the first edge with ``pkt_ready`` high is therefore
dropped, and a strobe in the first core cycles after the reset is ignored.
An ABORT sent right behind the first ARM after the reset cancels that frame
as usual.


Configuration with two beams a pass
-----------------------------------

With ``BEAMS_PER_PASS`` = 2 each tile computes two beams, and a refresh runs
two passes of 256 steps: pass 0 for beams 0 and 1, then pass 1 for beams 2
and 3. ``code_index`` then has nine bits, {pass, k}. In pass P only the slots
of beams 2P and 2P+1 carry codes, and the other slots are 0. Code k of pass P
is driven from edge n + 11 + 256 P + k, the last code is sampled at
n + 523, ``busy`` clears at n + 522, and every 266 in Strobe timing becomes
522. The residuals clear at every row start of both passes.


Tile ports
----------

``bsc_tile`` is one lane. Its inputs are driven by registers of the top and
its outputs are captured by the top's output aligner.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - port
     - dir
     - width
     - use
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - the top's synchronized core reset, active low
   * - ``cal_data``
     - in
     - 64
     - {pol 1 entry, pol 0 entry} of this step's element
   * - ``taper_sum``
     - in
     - 9
     - row_taper[R] + col_taper[c] of this step
   * - ``step_valid``
     - in
     - 1
     - this cycle presents a step
   * - ``row_start``
     - in
     - 1
     - this step is column 0 of a row
   * - ``seed``
     - in
     - 96
     - seed(b, R) of beam b in bits [24 b +: 24]
   * - ``col_inc``
     - in
     - 96
     - col_inc(b) of beam b in bits [24 b +: 24]
   * - ``temperature``
     - in
     - 10
     - active temperature
   * - ``code_data``
     - out
     - 88
     - code slot j = 4 p + b in bits [11 j +: 11]
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 1
     - scan chain input
   * - ``scan_out``
     - out
     - 1
     - scan chain output

A step is presented to the tile in one cycle: ``cal_data``, ``taper_sum``,
``step_valid`` = 1 and ``row_start`` are all valid in the cycle that ends
with the tile's capture edge i, and carry no meaning while ``step_valid`` is
0. The other inputs are read later, and must hold as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - input
     - read at
     - held
   * - ``seed``
     - edge i + 2 of a row start
     - the row's seeds from the cycle of its ``row_start`` until the next
       ``row_start``, so a row has at least three steps
   * - ``col_inc``
     - edge i + 2 of every other step
     - one value over the reads of a row's steps; it may change between rows
       (the top switches it between the two passes of the two-beam
       configuration)
   * - ``temperature``
     - edge i + 1
     - from five cycles before the first step until the codes of the last
       step are driven

The codes of that step are driven at ``code_data`` from edge i + 4. Between
steps (``step_valid`` = 0) ``code_data`` keeps its last value, and after a
reset it is 0. With ``BEAMS_PER_PASS`` = 2 the tile has 48 bits of ``seed``
and ``col_inc`` and 44 bits of ``code_data``.
