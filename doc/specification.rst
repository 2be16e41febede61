Trigger aligner specification
=============================

The trigger aligner is the trigger-path equalizer and latency aligner of one
channel of a four-channel 9 GS/s oscilloscope acquisition ASIC. Every core cycle
it takes one row of eight 8-bit samples from the channel's deinterleaver. A FIR
filter per lane corrects interleave mismatch, and an edge detector reports the
first trigger crossing of each row to the trigger sequencer at once. In
parallel, a delay line holds the raw samples for the measured latency of the
acquisition path, so that the acquisition-memory writer receives each delayed
sample together with the trigger events that belong to it.

The block is one flat ASAP7 level of about 32,000 cells and 18 SRAM macros,
clocked at 1.125 GHz. The chip places four copies. The requirements estimated
about 50,000 cells. The first synthesis at six taps per lane measured 31,931
(run ``first_placement_taps6`` in runs/), and that count is the planned size.
No logic is added to reach the estimate. Ports and registers are
specified in the interface description (Trigger aligner interface), and the
results of the plan's review are kept in the design review table.

Numbers and names
-----------------

=======================  ==========================================================
Item                     Value
=======================  ==========================================================
Core clock               ``clk_core``, 889 ps (1.125 GHz), 833 ps (1.2 GHz) in the 1.2 GHz grade
Register clock           ``clk_reg``, 4.0 ns, asynchronous to ``clk_core``
Resets                   ``rst_core_n`` and ``rst_reg_n``, active low
Modes                    ``func``, and ``shift`` with both clocks at 10 ns
Row                      eight samples, lane 0 the oldest, signed two's complement
Block                    1,024 samples (128 rows) of own count
Taps per lane            ``TAPS`` = 6 (package ``trigger_aligner_pkg``), 4 to 6 allowed
Centre tap               h = floor((TAPS - 1) / 2), 2 at six taps
Delay range              D = 9 to 16,376 samples
Least event delay        D = 56 samples
Fixed part of latency    K = 64 samples (8 cycles)
Event queue              16 entries
=======================  ==========================================================

Cycles are counted at the ports. A row that is on ``samp_in_*`` in cycle 0 is
captured by the input register at the end of cycle 0. A result "in cycle n" is
on an output port during cycle n, launched from a register at the end of cycle
n - 1.

Own count, row count and blocks
-------------------------------

The block keeps two counts of the rows it accepts.

The **own count** is the 48-bit index of the row's lane 0 in the acquisition.
A valid row with ``samp_in_sync`` high gets index 0, and every later valid row
gets the previous index plus 8. After a core reset the first valid row gets
index 0 even without a marker, and own count is *unsynchronized* until the first
``samp_in_sync`` row. The sample index of lane i of a row is its own count plus
i. A marker in mid-stream starts a new acquisition. It changes the indices that
events carry, and it starts a new block, but it never disturbs the delay line,
whose addresses come from the row count.

The **row count** counts valid rows since the last core reset, from 0, and is
never reloaded. It addresses the delay banks, decides when the delay line holds
enough samples, and places events and delayed samples on one axis. A stream
position is eight times the row count plus the lane.

A **block boundary** is a valid row whose own count is a multiple of 1,024.
A sync row is therefore always a boundary. Settings from the register domain,
coefficient set switches and moves of the delay all take effect at boundary
rows, so that every block is processed with one set of values.

The two slots of the tap memories come from a slot counter that rows, gaps
and markers never move, so they come round however often markers arrive and
also when samples stop (the host may stop the deinterleaver to load
coefficients). The counter gives every core cycle a slot position, whether or
not it carries a row: cycle 18 after a core reset (see Resets) has position 0,
and each later cycle adds one, modulo 128. The cycle at position 64 is the
commit slot and the cycle at position 124 the read slot. Commit slots are
therefore cycles 82 + 128k after a core reset and read slots cycles
142 + 128k, and every read slot comes 60 cycles after a commit slot.

Trigger path
------------

Filter
~~~~~~

Output sample m of lane i = m mod 8 is

.. math::

   y(m) = \mathrm{sat}\left(\left\lfloor \frac{\sum_{k=0}^{TAPS-1} c(i,k)\, x(m+h-k) + 128}{256} \right\rfloor\right)

with 10-bit signed coefficients c(i,k) of 8 fraction bits, so a tap of 256
passes a sample unchanged, and saturation to -128 to 127. The filter is centred,
so an event index lines up with the raw sample on the east port. Taps that reach
past a row take samples from the neighbouring rows, and samples before the first
row after a core reset count as zero. Gaps in ``samp_in_valid`` carry no
samples: the filter sees consecutive valid rows as one stream.

Because y(m) needs x(m+h), the outputs of row n can only be formed when row
n + 1 has arrived. Output row n is computed in the cycles after row n + 1 is
captured.

Coefficient set k lies in row k of both tap memories. Coefficient c(i,k) is
bits [10 (TAPS (i mod 4) + k) + 9 : 10 (TAPS (i mod 4) + k)] of the row of
memory 0 for lanes 0 to 3 and of memory 1 for lanes 4 to 7. The staging row
seen by the host is these two rows side by side, memory 0 in bits 255 to 0.
The set in force is kept in the 480-bit shadow register (``TAPS`` times 80
bits). After a core reset the shadow holds the pass-through set, c(i,h) = 256
and every other tap 0.

Edge detector
~~~~~~~~~~~~~

The detector compares each output with the level L (8-bit signed) and the
hysteresis H (8-bit unsigned) in force, for one polarity.

For the rising polarity, a sample *crosses* when its predecessor is below the
level and the sample is at or above it, y(m-1) < L <= y(m). While the detector
is armed, the first crossing *fires* and disarms it. It arms again at the first
output below L - H. The falling polarity mirrors this: a crossing is
y(m-1) > L >= y(m), and re-arming needs an output above L + H. After a core
reset the detector is disarmed, so nothing fires before the signal has been
beyond the re-arm threshold once. The armed state carries from lane 7 of a row
to lane 0 of the next. Settings that change at a boundary leave the armed state
as it is.

Each row reports at most its first firing lane as an immediate event. Later
firings in the same row are counted in the unreported-crossings counter. An
event carries:

==========  ==============================================================
Field       Value
==========  ==============================================================
lane        m mod 8
index       own count of the row plus the lane (48 bits)
slope       y(m) - y(m-1), 9 bits signed, at least 1 rising, at most -1 falling
fraction    floor(256 (y(m) - L) / slope), 0 to 255
==========  ==============================================================

The crossing therefore lies at index m minus fraction/256. Because the sample
at the level is part of the crossing and its predecessor is strictly beyond
it, the distance from y(m) to L is less than the size of the slope, and the
fraction always fits 8 bits.

Event hold-off
~~~~~~~~~~~~~~

Release 1.1 adds an event hold-off, so that a noisy input that crosses the
level on many consecutive rows gives one event rather than a burst. Release
1.0 has no hold-off. While HOLDOFF keeps its reset value of 0 and is not
written, release 1.1 behaves as 1.0 cycle for cycle at every port, and only
the ID register reads differently. A write to HOLDOFF, even of 0, sends the
settings group, as any settings write does, so STATUS bit 4 and the timing of
later settings transfers follow the write.

The hold-off length N is the HOLDOFF register (16 bits, 0 to 65,535 rows). It
belongs to the settings group and is taken into force at a boundary row
together with the level, hysteresis and polarity, under the same rule. The
length of a hold-off is the N in force for the row of its event.

A row whose immediate event leaves on ``trig_*`` (the *event row*) starts a
hold-off when N is not 0. The next N rows that the detector processes, which
are the next N accepted input rows, are *held*:

* no lane of a held row fires, so a held row gives no event on ``trig_*``,
  nothing for the queue and nothing for the unreported-crossings counter
* no output of a held row arms the detector, and the detector is disarmed at
  the end of every held row

The event row itself is processed as in release 1.0, and firings after its
first firing lane are counted as unreported crossings. Whatever arming it
leaves is cleared by the first held row. After the last held row the detector
is therefore disarmed, and the next event needs an output beyond the re-arm
threshold (L - H rising, L + H falling, with the settings in force for that
output) and then a crossing. Cycles without a valid row do not count, so a
hold-off lasts until N rows have arrived, however long the input stops.

Settings that come into force during a hold-off do not change its length. A
held boundary row still puts the new settings in force for itself and for the
rows after it, so the first event after the hold-off is judged with them. A
new N applies to events from its boundary row onwards. A core reset ends a
hold-off in progress, disarms the detector and returns N in force to 0. N
stays 0 until the first boundary row after the core takes the settings group
again (see Core reset).

The hold-off changes no latency: an event that is not held leaves ``trig_*``
12 or 13 cycles after its row, as before.

N travels with the level, hysteresis and polarity. It is held in the
detector's prepared-threshold register and in the register of settings in
force, which is loaded at a boundary row's compare, so N can never come into
force at a different boundary from the detector's other settings. While the
arm-and-fire stage processes a row, that register holds exactly the settings
in force for the row.

Two registers beside the arm-and-fire stage keep the hold-off: a 16-bit count
and a hold flag. The fire register shows one cycle later that a row has fired,
so the held condition comes from registers alone:

* held = flag, or (fire register not 0 and count not 0)
* held and a valid row: count - 1 into the count, and (count not 1) into the
  flag
* held and no valid row: the count is kept, and 1 goes into the flag
* not held: the N in force for the row in the stage into the count, and 0
  into the flag
* core reset: 0 into the flag (the fire register is cleared too)

Whatever the gaps between rows, exactly the N rows after the event row are
held, and the count of a running hold-off is never reloaded. The held
condition clears the fire and arm results in front of their registers, one
AND term each, so the one-cycle loop gains one gate and its state needs
nothing from the loop. In release 1.0 these paths had 170.8 ps (fire) and
134.6 ps (armed state) of setup slack at the slow corner on sign-off's
parasitics (run ``release_1_0``), and in release 1.1 they have 109.5 ps and
78.8 ps (run ``eco_record``). The new gates stand in free sites beside the
loop, and their wires cost more than the gate itself.

Trigger inhibit
~~~~~~~~~~~~~~~

Release 1.4 adds a trigger inhibit for a stopped instrument. While it is in
force, the trigger sequencer receives no immediate events and the
acquisition-memory writer no new aligned events, while samples keep flowing
through the filter and the delay line, and the tracker keeps measuring and
moving the delay. Releases 1.3 and earlier have no inhibit, and CONTROL bit 2
reads 0 there and ignores writes.

INHIBIT is CONTROL bit 2. It belongs to the settings group, travels with the
level, hysteresis, polarity and HOLDOFF, and is taken into force at the same
boundary row as they are. It is held in the detector's prepared-threshold
register and in the register of settings in force, beside N. While INHIBIT = 0
is in force, as it is after a core reset, the block behaves as release 1.3
cycle for cycle at every port, and only the ID register reads differently
(0x5445_0006, against 0x5445_0002 in releases 1.1 to 1.3). A write to
CONTROL sends the settings group, whatever it writes to bit 2.

A row processed while INHIBIT = 1 is in force (an *inhibited row*) is treated
as a held row:

* no lane of an inhibited row fires, so it gives no event on ``trig_*``,
  nothing for the queue and nothing for the unreported-crossings counter
* no output of an inhibited row arms the detector, and the detector is
  disarmed at the end of every inhibited row

The inhibit clears the fire and arm results in front of their registers, as
the held condition does, so the first row after the last inhibited row starts
disarmed. Its first event needs an output beyond the re-arm threshold of the
polarity then in force (L - H rising, L + H falling) and then a crossing, as
after a hold-off. A signal that is already past the level when the inhibit
ends therefore does not fire.

The inhibit acts on the arm-and-fire stage alone. Events from rows ahead of
the first inhibited row are already in the pipeline and leave ``trig_*`` 12 or
13 cycles after their rows, and events already in the queue leave the east
port with their samples as before. The hold-off count is not touched: a
hold-off in progress when the inhibit comes into force counts its rows and
ends as it would without it, and no inhibited row can start one. The sample
path, the delay, the tracker, the tag counters, and the late and overflow
counters of the queue work as before, although the last two see no new event.

The inhibit is a metal-only change of release 1.3's layout, built from the
spare cells that release 1.3 carries (Trigger aligner layout, The metal-only
inhibit). Its gates join the held condition beside the arm-and-fire stage and
stay out of the one-cycle loop. Throughput, both fixed latencies and every
port budget are unchanged.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Output row n enters the pipeline at the edge that captures row n + 1 (edge E).

=====  =================================================================
Edge   Stage
=====  =================================================================
E      input register holds row n + 1, history holds rows n and n - 1
E+1    first multiply stage (48 products of 8 by 10 bits at six taps)
E+2    second multiply stage
E+3    lane sums
E+4    rounding and saturation, with the level compares made on the sums
E+5    arm-and-fire across the eight lanes (the one-cycle loop)
E+6    first firing lane selected, slope and numerator formed
E+7    division, first stage (2 quotient bits)
E+8    division, second stage (3 bits)
E+9    division, third stage (3 bits)
E+10   ``trig_*`` output register, and the event's copy towards the queue
=====  =================================================================

The compares are made on the unrounded sums in parallel with rounding, since
y(m) >= L exactly when the sum plus 128 is at least 256 L (saturation keeps
the order). The loop of the arm-and-fire stage then holds only the eight
lanes' arm, fire and keep terms and the state flop.

If row n + 1 follows row n directly, an event of row n is on ``trig_*`` 12
cycles after row n was on ``samp_in_*``. One invalid cycle between the two rows
makes it 13, the requirement's limit. The deinterleaver drops ``samp_in_valid``
for single cycles while it runs, and for any number of cycles while it is
stopped. After a longer stop an event leaves 11 cycles after the row that
completes its filter window.

When ``trig_valid`` is low, every other ``trig_*`` output is 0.

Delay line
----------

Storage and write path
~~~~~~~~~~~~~~~~~~~~~~

Sixteen ``fakeregfile_128x64`` banks hold the last 2,048 rows (16,384 samples,
1.82 us). Row r (row count) is written to bank r mod 16 at address
(r / 16) mod 128, with the write mask high, since every write is a full row.
The row captured at the end of cycle 0 passes the write bus register near the
banks at the end of cycle 1 and is written at the end of cycle 2.

Read path
~~~~~~~~~

At a valid row with row count n, the read fetches samples P to P + 7 with
P = 8n - D. They lie in rows r = floor(P / 8) and r + 1, one of them in an even
bank and one in an odd bank, and the lane offset is P mod 8. The read advances
only with valid rows, so gaps in ``samp_in_valid`` reappear, delayed, in
``acq_valid``.

=====  =============================================================
Cycle  Stage (row on ``samp_in_*`` in cycle 0)
=====  =============================================================
0      input register captures the row at the end of the cycle
1      read address and lane offset launched
2      both banks read at the end of the cycle
3      per-bank bus register at the crossbar
4      row select: the two rows taken from the even and odd buses and ordered
5      rotate: eight samples taken at the lane offset
6      event merge: queued events matched to the word
7      east register
8      ``acq_*`` on the east port
=====  =============================================================

Every bank goes through the same stages, so all sixteen deliver with the same
latency: seven cycles from read-address launch to the east port, within the
requirement's limit of seven.

Delay range
~~~~~~~~~~~

A row is written at the end of the cycle two after its capture cycle, and
the read for row n is made at the end of its own cycle two, so the newest
readable row is n - 1, and r + 1 <= n - 1 needs D >= 9. The oldest row must not
be overwritten at the edge that reads it: row r is overwritten by row r + 2,048,
so r >= n - 2,047, which is ceil(D / 8) <= 2,047 and D <= 16,376. The delay in
force is clamped to 9 to 16,376.

The delay D counts samples. A sample p that entered as lane p mod 8 of its row
leaves the east port as lane (p + D) mod 8 of the word read at the row that
holds sample p + D, eight cycles after that row was on ``samp_in_*``.

Output validity
~~~~~~~~~~~~~~~

After a core reset the delay line delivers nothing until it holds D samples
written since the reset: the word of row n is valid only if n >= ceil(D / 8),
with n the row count. ``acq_valid`` is high for a valid input row whose word is
valid. When ``acq_valid`` is low, ``acq_data`` and both event slots are 0.

Delay tracker
-------------

The equalizer on the acquisition path returns, with each corrected block, the
48-bit index of that block's first input sample on ``eq_tag``. Own count and
tags number the same samples from the same acquisition start, because the
deinterleaver gives the same marker to both.

Latency measurement
~~~~~~~~~~~~~~~~~~~

For a tag in cycle c the tracker forms M = (N(c) - tag) mod 2^48, where N(c)
is the own count that a valid row without marker would get in cycle c (the own
count of the last valid row plus 8). A tag is *ignored* when any of these
holds:

* own count is not synchronized (no sync row before cycle c since the core
  reset), or cycle c carries a sync row
* tracking is off
* the tag lies before the last gap: tag < G(c), where G(c) is the value of
  N at the latest cycle at or before c without a valid row, counted from the
  last sync row (0 if there was none since then)

The gap rule keeps an equalizer whose latency is fixed in cycles from moving
the delay after a gap in ``samp_in_valid``: only tags whose samples all arrived
without a gap can change the latency.

A tag that is not ignored is *rejected* when D = M - K would lie outside 9 to
16,376 (M outside 73 to 16,440). A rejected tag clears the agreement count and
increments the rejected-tags counter. Otherwise, if M equals the candidate
latency, the agreement count rises by one (to at most 4). If not, M becomes
the candidate and the count is 1. When the count reaches 4, the candidate is
*accepted* and the tracker is *locked*. A locked tracker keeps its accepted
latency until another candidate reaches four agreeing tags.

A tag in cycle c is judged at the end of cycle c + 2. A latency accepted there
moves the delay at the first boundary row on ``samp_in_*`` in cycle c + 3 or
later.

Delay in force
~~~~~~~~~~~~~~

At every boundary row, D takes the target value:

* M - K, if tracking is on and the tracker is locked
* the host's manual delay, clamped to 9 to 16,376, otherwise

K = 64 makes a sample p leave the east port in the same cycle as a tag equal
to p reaches ``eq_tag`` when the latency stays M. D resets to the manual
delay's reset value (1,024). Turning tracking off clears the tracker (not
locked, count 0, accepted M kept) at the boundary where the setting takes
effect.

Events on the east port
-----------------------

Every immediate event also enters a 16-entry queue, in the cycle after it is
on ``trig_*``, with its stream position e (eight times its row count plus its
lane). The queue is compared with the word in the event merge stage. With P the
word's first stream position:

* e < P: the sample has already left. The event is dropped and counted as
  late.
* P <= e <= P + 7: the event leaves with this word, in slot 0 if its row is
  row floor(P / 8) and in slot 1 if it is the next row, with lane e - P.
* e > P + 7: the event waits.

At most two events leave in one word, because a word spans at most two rows
and each row has at most one event. Only valid words are compared. An event
keeps the index, fraction and slope of its immediate event, and it leaves
beside its sample under the delay in force when that sample is read, not the
delay at detection.

An event reaches the queue 13 cycles after its row was on ``samp_in_*``, and
the word that holds its sample is compared six cycles after the row that reads
it. Every event therefore reaches its word when D >= 56. Below that, the events
of the first lanes of a row arrive late and are dropped.

When the delay moves at a boundary with events queued, the rule above decides.
A shorter delay skips samples: events on skipped samples are dropped and
counted as late. A longer delay repeats samples: an event that has already left
is not repeated, and a queued event leaves at the first appearance of its
sample. An event that arrives while 16 entries are queued is dropped and
counted, even if an entry leaves in the same cycle.

Register domain and crossings
-----------------------------

The register port runs on ``clk_reg``. It keeps the master copy of every core
setting, the 512-bit staging row, and a copy of the core's status. Settings,
set switches and commits reach the core over three four-phase request and
acknowledge handshakes on two-flop synchronizers, and status returns over a
fourth. The data of each handshake is held in transfer registers without reset,
which change only while request and acknowledge are both low. Only the
handshake control flops are reset.

The settings handshake carries the whole settings group (tracking enable,
polarity, level, hysteresis, manual delay, from release 1.1 the hold-off
length, and from release 1.4 the inhibit). A write to any of them marks the
group for sending, and the register domain sends it as soon as the handshake is
idle, so the last values written always arrive. The core takes each transfer
when it sees the request and puts the values in force at the next boundary row
on ``samp_in_*``. The detector and the tracking enable take the group that the
core holds at the end of the boundary row's cycle. The delay target is
registered one cycle after a transfer is taken, so a transfer taken in the
boundary row's own cycle reaches the delay only at the next boundary. Every
row of a block is judged with the values of its boundary row, however long
``samp_in_valid`` stays low behind that row and however soon the next boundary
follows, and a transfer taken after the boundary row waits for the next one. A
setting is therefore in force from the first boundary row that is at least 64
core cycles after the acknowledge of the last settings write.

A switch sends the set number (or pass-through). The core carries it out at
the next read slot: it reads the set from both tap memories into the next-set
register, or loads the pass-through set, and then acknowledges. The shadow
register takes the next set at the first boundary row on ``samp_in_*`` at least
three cycles after the read slot, and the set is in force for that row's
outputs onwards. A switch carried out at a read slot replaces a next set that
the shadow register has not yet taken. A switch waits for at most one read
slot, and commits never delay it.

A commit sends the set number, and the staging row itself is its data. At the
next commit slot the core writes the staging row to both memories and then
acknowledges. While a commit is pending, the register domain refuses writes
to the staging row and further commits. If the switch at a read slot asks for
a set whose commit is still pending, the next-set register loads the staging
row instead of the memories, so a switch never loads the old contents of a set
that the host has already committed. The commit itself is written at the next
commit slot.

A switch or commit acknowledged at least 64 core cycles before a slot of its
kind, with none pending before it and no core reset in between, is carried out
at that slot at the latest, so within 192 core cycles of the acknowledge.
SWITCH_BUSY and COMMIT_BUSY fall within 16 register cycles after the core
carries it out.

The core sends a status snapshot (synchronization, lock, delay in force,
accepted latency, set in force and the four event and tag counters) over the
status handshake, over and over. The copy in the register domain is at most 20
register cycles and 8 core cycles old, except in the first cycles after a
register reset (see Register reset).

Resets
------

Each domain has a reset synchronizer of two plain flops on its reset pin, and
the raw reset reaches nothing else. Registers use synchronous reset, because
the kit's scan flops have no asynchronous reset. Reset forces open every clock
gate in front of registers with reset values, so that they take them. Gates in
front of registers without reset values (the crossbar's bus registers, the
staging row) and the macros' clock gates follow their enables alone.

Core reset
~~~~~~~~~~

The core's internal reset lasts at least 16 core cycles after ``rst_core_n``
rises, so that the register domain always sees it, whatever the length of the
pulse. Let cycle 0 be the first cycle that ends with ``rst_core_n`` sampled
high. The core is out of reset from cycle 18: a row on ``samp_in_*`` in cycle 18
is the first that can be accepted, and rows and tags before it are ignored.
``rst_core_n`` must be low at one ``clk_core`` edge at least. If it is first
sampled low at the end of cycle a, the core is in reset from cycle a + 3, and
every ``trig_*`` and ``acq_*`` output is 0 from cycle a + 4. A row accepted in
cycles a to a + 2 is lost with the rest of the core's state.

A core reset alone clears the own count (unsynchronized), the row count, the
filter history, the detector (disarmed), the tracker, the event queue and its
counters, and all handshake state on the core side. D returns to 1,024, the
shadow to the pass-through set, and the core settings to their reset values.
The tap memories keep their contents. All outputs on ``trig_*`` and ``acq_*``
are 0 during the reset, and ``acq_valid`` stays low afterwards until the delay
line has filled. The register domain sees the reset through a synchronizer,
sets the sticky status bit CORE_RESET_SEEN, and, once the core is out of reset,
sends the settings group and the selected set again, each as a transfer of its
own after any transfer of its kind in flight. A write that is not yet sent goes
with it. The core takes that group between 8 and 100 core cycles after it
leaves reset, so a boundary row on ``samp_in_*`` in cycle 25 or earlier runs
with the reset values of the group, and one in cycle 119 or later runs with
the values sent again (the detector and tracking settings from cycle 118, since
the delay target is registered one cycle after the take). A boundary row in
between can run with either. If the first row after the reset comes in cycle
25 or earlier, the group is therefore in force from row 128 of the own count
(own count 1,024), counting that first row as row 0, unless a marker comes
first. If the first row comes in cycle 119 or later, the group is in force from
that row. A commit that was pending stays pending and is carried out after the
reset, at the commit slot of cycle 82. Likewise a settings transfer whose
request is still up when the core leaves reset is taken at once, so the values
last written by the host can be in force from the first boundary after the
reset, ahead of the transfer that is sent again, and such a switch is carried
out at the read slot of cycle 142. If
that boundary is the row of cycle 18 itself, the detector and tracking settings
of the transfer are in force from it, while the delay keeps its reset value of
1,024 until the next boundary, because the delay target is registered one cycle
after the settings are taken.

Register reset
~~~~~~~~~~~~~~

While ``rst_reg_n`` holds the register domain in reset, ``reg_ack`` stays low
and no request is taken. The internal register reset ends at the second
``clk_reg`` edge after ``rst_reg_n`` is sampled high, and a request held from
then on is acknowledged in the normal way. A register reset alone returns every
register to its reset value (the staging row and the handshake data keep
theirs), cancels a pending commit before it is written, and, once over, sends
the settings group and the selected set (pass-through after a reset) again, so
the core returns to the reset settings at its next boundary. The core keeps
filtering and delaying samples throughout.

A request that the reset cuts off can leave the core's acknowledge high, or on
its way through the acknowledge synchronizer, when the register domain leaves
reset. The register domain therefore raises no request on a handshake, and
counts no acknowledge, until it has seen that handshake's acknowledge low at
least three register cycles after the reset. The
transfers sent again, and a switch or commit written in the first cycles after
the reset, wait for it and are then carried out as usual, with SWITCH_BUSY and
COMMIT_BUSY set until the core has done so. A cut-off switch or commit is
carried out only if the core reached its slot before it saw the request fall.

The status handshake runs the other way. After a register reset the register
domain takes no snapshot for three register cycles, and after a core reset the
core holds its first snapshot for two cycles, so the other side has answered
the request that the reset cut off before a new one counts. Until the first
snapshot after a register reset, the status copy is the last one taken before
it.

Test
----

Every register is on a scan chain, and chains never mix ``clk_core`` and
``clk_reg``. Clock gates (the ``clock_gate`` wrapper around the kit's ICG cell)
sit on the wide, rarely written registers: shadow and next-set coefficients,
staging row, event queue entries and configuration, and on the clocks of the
banks and tap memories. Their test enable is ``scan_en``. In ``shift`` mode both
resets are held inactive and ``scan_en`` high. The scan ports stand in the RTL,
with ``scan_out`` tied low, and the chains are stitched after placement.

The 1.2 GHz grade
-----------------

Release 1.2 is a second speed grade of the block for a 9.6 GS/s model of the
instrument, in which the deinterleaver and ``clk_core`` run at 1.2 GHz (833 ps).
It takes release 1.1's sources, the event hold-off included, and is laid out
afresh from synthesis. Its function, its latencies in cycles, its pins and their
order, its outline, the register clock, the uncertainties, the 5 % OCV, every
port budget in picoseconds and the shift mode are those of release 1.1, so the
chip's floorplan takes its views in place of release 1.1's. In time, the
latency limit of 13 cycles from sample input to immediate event is 10.83 ns
at this grade.

Clocking
~~~~~~~~

=========================  =====================  =====================
Item                       1.125 GHz (1.0, 1.1)   1.2 GHz (1.2)
=========================  =====================  =====================
``clk_core`` period        889 ps                 833 ps
Setup, hold uncertainty    27 ps, 8 ps            27 ps, 8 ps
Register to register       862 ps                 806 ps
``clk_reg`` period         4.0 ns                 4.0 ns
Crossing and reset bound   889 ps                 833 ps
=========================  =====================  =====================

"Register to register" is the period less the setup uncertainty, from which
the launching register's clock-to-output, the logic, the wires and the
capturing register's setup time are paid at SS with the 5 % OCV.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers,
as in release 1.1, and stay the same in picoseconds, so every internal share
at a ``clk_core`` port loses the whole 56 ps. The last column works release
1.1's worst path of each class, from its sign-off at SS (run
``release_1_1``), through the shorter period: an implementation that only
repeated release 1.1 would miss on the negative rows.

==================================  ===========  =====================  ===========  ==========
Path                                Budget       Internal share         1.1 at       1.1 worst
                                                 at 833 ps (889 ps)     889 ps       at 833 ps
==================================  ===========  =====================  ===========  ==========
West input to first register        355 ps in    451 ps (507 ps)        +57.9 ps     +1.9 ps
North tag input to first register   490 ps in    316 ps (372 ps)        +157.1 ps    +101.1 ps
Scan inputs of ``clk_core``, func   490 ps in    316 ps (372 ps)        +98.4 ps     +42.4 ps
East output from its register       400 ps out   406 ps (462 ps)        +264.5 ps    +208.5 ps
South output from its register      445 ps out   361 ps (417 ps)        +108.8 ps    +52.8 ps
Register port (``clk_reg``)         1.6 ns       unchanged              +1,163 ps    +1,163 ps
FIR, coefficients to first product  806 ps       806 ps (862 ps)        +32.9 ps     -23.1 ps
FIR, products to lane sums          806 ps       806 ps (862 ps)        +35.0 ps     -21.0 ps
Delay tracker merge                 806 ps       806 ps (862 ps)        +38.8 ps     -17.2 ps
Delay tracker tag comparison        806 ps       806 ps (862 ps)        +46.5 ps     -9.5 ps
Edge detector divider               806 ps       806 ps (862 ps)        +46.8 ps     -9.2 ps
Edge detector numerator             806 ps       806 ps (862 ps)        +49.2 ps     -6.8 ps
Delay-line read control             806 ps       806 ps (862 ps)        +64.9 ps     +8.9 ps
Arm-and-fire loop, fire register    806 ps       806 ps (862 ps)        +109.7 ps    +53.7 ps
Arm-and-fire loop, armed state      806 ps       806 ps (862 ps)        +79.0 ps     +23.0 ps
Bank write data                     806 ps       806 ps (862 ps)        +161.3 ps    +105.3 ps
Clock gate enables                  806 ps       806 ps (862 ps)        +329.2 ps    +273.2 ps
Crossings, both directions          833 ps       833 ps (889 ps)        +390.5 ps    +334.5 ps
Reset pins to first stage           833 ps       833 ps (889 ps)        +811.0 ps    +755.0 ps
==================================  ===========  =====================  ===========  ==========

The internal share of an input is the period less the input delay and the
setup uncertainty, and holds the input buffer, the wire, any logic and the
register's setup time. That of an output is the period less the output delay
and the setup uncertainty, and holds the register's clock-to-output, the
output buffer and the wire to the pin. The west input's worst path in release
1.1 runs from ``samp_in_sync`` into the own count's next-index register. At
833 ps, 117 of release 1.1's endpoints would miss: 71 in the filter, where
every multiply stage and the lane sums fall short, 39 in the tracker, in the
merge and in the tag comparison (a 48-bit subtraction and a 33-bit zero test
from the own count into ``latency_short_q``, and the 48-bit compare into
``tag_used_q``), and 7 in the edge detector, in the divider and in the
numerator, which is loaded from the fire register.

The arm-and-fire loop still closes in one cycle: its two registers keep 54 and
23 ps at 833 ps if the loop is laid out as in release 1.1. A repair that
buffers or sizes the fire register's fan-out into the numerator also loads
the loop, so the loop's own slack is read after each repair.

Bank read path
~~~~~~~~~~~~~~

The read path keeps its cycles (table in Read path): the read address is
launched at the end of cycle 1, both banks are read at the end of cycle 2, and
the per-bank bus register captures the read data at the end of cycle 3. Each
of the two macro paths therefore has one core period: 806 ps at 833 ps less
the macro's setup or clock-to-output time and the wire to or from the bank.
In release 1.1 the lowest setup slack of any bank's read path was above
+305 ps at SS, so 249 ps remain at 833 ps. Hold does not follow the period.
The lowest hold slack at SS was +75.8 ps, and at FF bank 8's read address had
+8.0 ps, with 30 of the 56 read-address ends under +20 ps. Every bank must keep
positive setup and hold slack at SS, as the project's bank check reads it, and
at FF, where sign-off's hold check covers the macro pins. The macros' setup and
hold times come from their typical-only Liberty and carry no derate (the 10 %
derate reaches only their clock-to-output), so repairs that speed up the
shared read-address fan-out with SLVT or larger cells are checked for hold at
FF after each stage.

Crossings
~~~~~~~~~

Every crossing between ``clk_core`` and ``clk_reg`` and each reset pin's wire
into its synchronizer is bounded to one core period, 833 ps. The handshakes
hold their data for several core cycles, so the shorter bound changes no
protocol, and the age of the status copy is as at 1.125 GHz.

Where the margin comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register classes that miss at 833 ps (the filter, the tracker's merge and
tag comparison, and the divider and numerator), the west input and the
delay-line control are closed in this
order of levers: synthesis for the 833 ps clock, faster cells (SLVT at most
32 % of the cells, against 7.0 % in release 1.1, run ``release_1_1``), sizing, placement inside the
frozen outline, and the clock tree. A path that none of these can close gets
a retiming patch on the grade's copy of the sources that keeps every port
cycle for cycle, with the path as its reason.

The compact outline
-------------------

Release 1.3 is a derivative of release 1.1 on a smaller die. The chip places
four copies of the block in a row, so every square micrometre saved counts
four times. The derivative takes release 1.1's sources, the event hold-off
included, and is laid out afresh from synthesis with its own settings and
floorplan. Its function, throughput (eight samples a cycle) and latencies in
cycles are those of release 1.1: at most 13 cycles from sample input to
immediate event, and 7 from read-address launch to the east port for every
bank at the minimum and the maximum delay. Release 1.1's constraints apply
unchanged, so ``clk_core`` stays at 889 ps and ``clk_reg`` at 4.0 ns, with the
same uncertainties, 5 % OCV, port budgets, shift mode and names of clocks,
modes and port prefixes.

Limits
~~~~~~

=====================  =========================================================
Limit                  Value
=====================  =========================================================
Die area               At most 20,282 um2, 80 % of the 25,352.9 um2 of releases
                       1.0 to 1.2
Outline                About 2 to 1, long side east to west, width a multiple of
                       three M7 pitches (0.192 um)
SLVT share             At most 32 % of the cells
Static IR drop         Within 3 % per rail, with 2.5 mW a bank and 1 mW a tap
                       memory added to the workload's power
Bank read paths        Positive setup slack at SS and hold slack at FF on every
                       bank
Cells                  At most 64,000, as in release 1.1
Routing layers         M7 is the top signal layer, every third M7 track from the
                       die origin stays free, M8 and M9 carry only supply, and
                       the supply pins are on M9
Pins                   Every signal pin on the same edge as in release 1.1 and in
                       the same order along it
=====================  =========================================================

Only the pin order is frozen against release 1.1. The pins are spread over
the new edges at the same fractions of each edge, so the chip's routes to the
neighbouring channels keep their order, while their positions move with the
shorter edges.

Outline
~~~~~~~

The die must stay on two grids at once. Its width is a multiple of three M7
pitches, so that the reserved tracks stay on the chip's grid, and the core
keeps the margin of releases 1.0 to 1.2 (1.728 um, which is 32 sites and nine
times 0.192 um), so the core edges lie on the site. The width is therefore a
multiple of 1.728 um, the least common multiple of 0.192 and 0.054 um. The
height is a whole number of 0.270 um rows plus the 1.080 um margins.

=========================  =======================  =======================
Figure                     Release 1.1              Compact outline
=========================  =======================  =======================
Die                        224.640 x 112.860 um     200.448 x 100.980 um
Die area                   25,352.9 um2             20,241.2 um2 (79.84 %)
Core                       221.184 x 110.700 um     196.992 x 98.820 um
Core area                  24,485.1 um2             19,466.8 um2
Core origin                x 1.728, y 1.080 um      x 1.728, y 1.080 um
Sites, rows                4,096, 410               3,648, 366
M7 tracks, reserved        3,510, 1,170             3,132, 1,044
Utilization, floorplan     51.99 %                  65.51 %
=========================  =======================  =======================

The die is 116 times 1.728 um wide, with an aspect of 1.985. The next larger
width, 202.176 um, would allow only 363 rows (20,252 um2). Both fit the limit,
and 200.448 um keeps an even row count, as releases 1.0 to 1.2 have. The
utilization follows from the formula of releases 1.0 and 1.1 (51.99 % in run
``release_1_1``), synthesized cells, taps and macros on the core. At the
derivative's first floorplan, 12,708.6 um2 of cells and macros and 43.7 um2 of
taps give 65.51 %. All other figures of the derivative are planned, and the
layout description (Trigger aligner layout, The compact outline) derives its
floorplan.

Spare cells
~~~~~~~~~~~

No earlier release holds spare cells, so once the base layers are made no fix
can be done in metal alone. The compact outline is the chip's new base, so it
carries clusters of spare gates and flip-flops spread over the core, about
1 % of the placed cells. Their inputs are tied low and their outputs left
open, and they carry no function. They are named and counted as spares, apart
from the design's cells, and the spare flip-flops drive nothing. Equivalence
of the placed netlist with release 1.1's patched RTL therefore proves the
functional netlist unchanged.

The deep derivative
-------------------

Release 1.6 serves a chip whose acquisition path carries a longer equalizer and
needs about twice the delay. Its delay reaches 32,703 samples (3.63 us at
9 GS/s) in 32,768 samples of storage. Its function is release 1.5's, with the event
hold-off, the trigger inhibit, the ID byte from kept tie cells and the clock
gates of the low-power base, but its delay line has sixteen single-port
``fakeram_256x64`` banks in place of the 1R1W ``fakeregfile_128x64``. Clocks,
uncertainties, 5 % OCV, modes, ports and their budgets, latencies in cycles,
SLVT share, IR limit, routing layers, the M7 reservation and the tap store are
release 1.5's. The derivative is laid out afresh on its own outline at 52 %
starting utilization, and its pins keep release 1.5's edges and their order
along each edge, spread over the new edges. Releases 1.0 to 1.5 keep
rebuilding unchanged, because the derivative's changed units are whole files
in ``deep/rtl`` that ``make deep_sources`` lays over a copy of release 1.5's
patched sources.

============================  ==========================================  ==================================================
Item                          Release 1.5                                 Deep derivative
============================  ==========================================  ==================================================
Delay banks                   16 ``fakeregfile_128x64``, 1R1W             16 ``fakeram_256x64``, one port, 16.72 by 42.0 um
Rows held                     2,048 (16,384 samples)                      4,096 (32,768 samples)
Delay range                   9 to 16,376 samples                         33 to 32,703 samples
Accepted latency M            73 to 16,440                                97 to 32,767
Bank write                    end of cycle 2                              end of cycle 3 to 8, from a write buffer
Delay moves                   at every boundary row                       at boundary rows at least 4 rows after the last
                                                                          move
D in DELAY and DELAY_STATUS   bits 13:0                                   bits 14:0
ID register                   0x5445_0007                                 0x5445_0008
Sign-off configuration        ``signoff/trigger_aligner_lowpower.toml``   ``signoff/trigger_aligner_deep.toml``, named
                                                                          ``trigger_aligner-deep``
Build and views               ``build/lowpower``                          ``build/deep`` and ``views/deep``, with every flow
                                                                          target as ``make deep_TARGET``
============================  ==========================================  ==================================================

Six units differ from release 1.5, each as a whole file in ``deep/rtl``:
``delay_line`` (the write buffers and their choice, 8-bit bank addresses, the
four-row move rule and the schedule's assertions), ``delay_bank`` (the
single-port macro behind one clock gate), ``trigger_aligner_pkg`` (the delay
limits and the 15-bit fields), ``delay_tracker`` (the 15-bit target, the clamp
and the latency range), ``register_port`` (the wider DELAY fields and the ID)
and ``trigger_aligner`` (the wider nets and the move strobe). The memory model
is ``deep/macros/fakeram_256x64.sv``, written from the macro's LEF and Liberty
pins.

Storage
~~~~~~~

Row r (row count) is written to bank r mod 16 at address (r / 16) mod 256, so
the banks hold the last 4,096 rows. Even rows are in the north bank row and
odd rows in the south one, as before. A bank makes one access at each edge of
its ``clk`` at which ``ce_in`` is high, either a read of a whole row, whose
data then holds on ``rd_out`` until the next read, or a write of a whole row
with ``we_in`` high, since the macro has no write mask. Each bank's ``clk`` is
gated to its own read and write cycles, because the kit's views charge
clock-pin energy on every edge. The macro's pins are on its west edge on M4,
and its Liberty view is typical-only, so every figure that rests on its timing
or power is an estimate.

Access schedule
~~~~~~~~~~~~~~~

Reads are release 1.5's (Read path). The row at the delay line's input, which
was on ``samp_in_*`` in cycle 0 and is in the input register during cycle 1,
has row count n and reads rows r = floor((8n - D) / 8) and r + 1 from banks
r mod 16 and (r + 1) mod 16, if it is valid and its word is filled. The read
requests are registered at the end of cycle 1 and both banks are read at the
end of cycle 2. One of the two banks is even and one odd.

Writes wait in two buffers near the banks, one for each bank row, and each
buffer has its own write bus, so an even and an odd row can be written in one
cycle.

* A valid row enters the buffer of its parity at the end of cycle 1, even rows
  the north buffer and odd rows the south one.
* In every cycle each buffer writes at most one row, the oldest that it holds
  whose bank is not read in that cycle. A blocked row never holds back a
  younger row of its buffer whose bank is free.
* The chosen row's bank, address and data are registered at the end of the
  cycle, and the bank writes the row at the next edge, together with the reads
  of that cycle in two other banks.
* A cycle without a valid row reads nothing, so each buffer then writes its
  oldest row. A valid row whose word is not yet filled reads nothing either,
  but it still holds back the banks of its two rows, so that the choice does
  not wait for the fill test (the sign of 8n - D).

Reads always win, because their latency is fixed. No bank is ever asked for a
read and a write in one cycle. The RTL asserts this, and it asserts that no
row arrives at a full buffer from which no row leaves in the same cycle.

D moves at boundary rows as in release 1.5, with one restriction. A boundary
row that comes fewer than 4 valid rows after the last boundary row that took the
target, whether D changed there or not, keeps D in force, and the TRACKING
status with it, and the target is taken at the first boundary row at least 4
rows after that boundary. After a core reset the first move can come at any
boundary. Boundaries are 128 rows apart unless a row
with ``samp_in_sync`` starts a new block, so the rule acts only where two
boundaries with different targets fall within 4 rows. Without it, two moves 2
rows apart can make a row wait under one delay and be read under the next
before its write (Trigger aligner design review, DD-6).

Write wait and buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A row waits only while its bank is read or an older row of its buffer goes
first. The read rows lie k - 1 and k rows behind the row at the input
(k = ceil(D / 8)), so a buffered row d rows behind it is blocked when d equals
k - 1 or k modulo 16. At a fixed delay that needs k of 17 or more (D above
128), because at a shorter delay a waiting row and the rows read are fewer
than 16 rows apart and lie in other banks. The
worst cases come from a move with rows waiting, from gaps in
``samp_in_valid``, and from moves between the minimum and the maximum delay.

The figures come from an exhaustive search of this schedule,
``scripts/deep_schedule.py``, which ``make deep_schedule`` runs with the
design's options. Its option ``--all-filled`` stands for the rule that every
valid row holds back its banks. Without it, the search also takes valid rows
whose word is not filled as rows that read nothing and hold back nothing, and
it passes with the same figures. Its state is the delay, each buffered row's distance behind
the input and the cycles it has waited, whether the last word was filled, and
the rows since the last move. From every state it takes a valid row, a cycle
without one (in any pattern, since the deinterleaver can stop for any number
of cycles), a row whose word is not yet filled
(after a core reset, or after a move to a longer delay within the first 4,088
rows), and a move to any k from 5 to 22 at a row at least 4 rows after the
last move. A delay acts on the schedule as k modulo 16 once k - 1 lies beyond
every buffered row, and no buffered row is more than 4 rows behind the input,
so k from 5 to 22 stands for every delay from 33 to 32,703. The search checks
that bound itself and fails if a row is read before its write, if a buffer
would need more rows than given, or if it cannot finish. It prints the
shortest input that reaches each figure, which you can drive in the testbench
as it stands.

The design's options are two write buses, 2 rows a buffer, the oldest free row
first, moves at least 4 rows apart and k from 5. The other rows of the table
change one option each.

========================================  ============  ===============  =======================================
Search                                    Longest wait  Rows a buffer,   Result
                                                        rows in all
========================================  ============  ===============  =======================================
``make deep_schedule``, design            5 cycles      2, 3             PASS at k = 5 (D 33), a read before the
                                                                         write at k = 4 (``--kmin 4 5``)
``--fixed``, no moves                     3 cycles      2, 3             PASS
``--spacing 128``, moves 128 rows apart   5 cycles      2, 3             PASS
``--buses 1 --depth 3 --kmin 5 6 7``      6 cycles      3, 3             reads before the write at k = 5 and 6,
                                                                         PASS at k = 7 (D 49)
========================================  ============  ===============  =======================================

Each buffer therefore holds 2 rows, and a row is written at most 5 cycles
after its first chance. The longest wait needs a move with a row waiting. For
example, with D = 137 in force (k = 18), rows 128 to 130, a gap, rows 131 and
132, a move to D = 153 at row 133, row 134 and a gap, row 130 first lets row
128 go and then finds its bank 2 read by rows 131 to 134, so it is written in
the fifth cycle after its first chance. At a fixed D = 137 the buffers already
reach 2 and 3 rows.

Delay limits
~~~~~~~~~~~~

A row that is on ``samp_in_*`` in cycle 0 enters its buffer at the end of
cycle 1, can first be chosen in cycle 2, and is written at the end of cycle
3 + w after waiting w cycles. The read for row n is requested in its own cycle
1 and made at the end of its cycle 2. A row is therefore read correctly when
its write was chosen before the cycle in which the read is requested, and a
row that is still buffered in that cycle is read before its write, because its
bank is read and so cannot be written in that cycle. Without waits, row n - 2
is chosen in row n's cycle 0 at the latest, and row n - 1 only in row n's cycle
1, too late, so k would have to be at least 3.

Waits make it larger, because a row that waits under a long delay can be read
early after a move to a short one. This sequence fails at k = 4. D = 137 (k =
18) is in force, both buffers are empty, and rows 128 to 131 come back to back
on ``samp_in_*`` in cycles 0 to 3, with row 131 a boundary that moves D to 25
(k = 4).

=====  ===================================================================
Cycle  Delay line
=====  ===================================================================
1      Row 128 reads rows 110 and 111 and enters the north buffer
2      Row 129 reads rows 111 and 112 in banks 15 and 0, so row 128 (bank 0)
       waits
3      Row 130 reads rows 112 and 113 in banks 0 and 1, so row 128 waits
       again and row 129 (bank 1) waits too
4      Row 131, at k = 4, reads rows 127 and 128 while row 128 is still in
       the north buffer
5      Bank 0 is read at the end of the cycle, before row 128 is written
=====  ===================================================================

At k = 5 the search finds no such case under any pattern of gaps and moves, so
the least delay is D = 33 (ceil(33 / 8) = 5, ceil(32 / 8) = 4).

The oldest row must not be overwritten before the edge that reads it. Row r
is overwritten by row r + 4,096, in the same bank at the same address. Row n's
own write is chosen in its cycle 2 at the earliest and made at the end of its
cycle 3, after its read at the end of cycle 2, so row n can still read row
n - 4,096, and the banks hold k up to 4,096 (D up to 32,768). At k = 4,097,
row n - 1 overwrites the row that row n reads, and after a gap before row n it
does so at the end of row n's cycle 1, before the read.

The register map sets a tighter maximum. M = D + 64 must fit the 15 bits of
DELAY_STATUS bits 30:16, so D is at most 32,767 - 64 = 32,703 (k = 4,088,
3.63 us). The delay in force is clamped to 33 to 32,703, and 65 samples of the
storage stay unused. The least event delay stays D = 56, so from D = 33 to 55
the events of the first lanes of a row reach the queue late and are dropped
and counted, as in release 1.5 below D = 56.

Latency range
~~~~~~~~~~~~~

The tracker forms M as in release 1.5 and rejects a tag whose M lies outside
97 to 32,767 (D = M - K outside 33 to 32,703). M is compared with that range
at its full width, so a tag that would give D = 32,704 (M = 32,768) is
rejected, as any tag out of range is: the agreement count is cleared, the
rejected-tags counter (OTHER_COUNT bits 30:16) rises by one, and the lock, the
accepted latency and D stay as they are. An accepted M always fits DELAY_STATUS
bits 30:16. A manual delay that you write to DELAY bits 14:0 (0 to 32,767) is
clamped to 33 to 32,703.

Pipeline
~~~~~~~~

The read path keeps release 1.5's stages and cycles for every bank (Read
path), so every bank delivers seven cycles after read-address launch, and
``acq_*`` carries the word of a row in cycle 8. The per-bank bus registers at
the crossbar stay as they are. The write path has these cycles.

=========  ================================================================
Cycle      Write stage (row on ``samp_in_*`` in cycle 0)
=========  ================================================================
0          input register captures the row at the end of the cycle
1          row at the delay line's input, enters its buffer at the end of
           the cycle
2 + w      chosen after waiting w cycles (w from 0 to 5), and its bank,
           address and data are registered at the end of the cycle
3 + w      bank writes the row at the end of the cycle
=========  ================================================================

A row is therefore in its bank at the end of cycle 3 at the earliest and of
cycle 8 at the latest. The write path has no latency limit of its own, and
its depth enters only the minimum delay.

Valid output after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset empties both buffers, whose rows are lost with the rest of the
core's state, and restarts the row count at 0. As in release 1.5, the word of
row n is valid only if n >= ceil(D / 8), now with 4,096 rows of storage. At
the reset delay of 1,024 the first valid word is that of row 128, and from row
4,088 on every delay in range is filled. Before that, a move to a longer delay
can make words invalid again until n >= ceil(D / 8). A valid word's two rows
have always been written since the reset (Delay limits).

Port margins
~~~~~~~~~~~~

The north and south edges run along the bank rows for most of their length,
so port registers cannot all stand at their pins as in release 1.5 (Trigger
aligner design review, DD-4). The pins keep release 1.5's order within ranges
from which their port registers are reached within the budgets, and the tag
inputs come down over the east end of the north edge, where the tracker takes
them. The margins are the worst path of each class at SS on sign-off's layout
and parasitics of run ``release_1_6`` (``make deep_port_margins``), and the
skew is sign-off's.

==================================  ==================  ==================  ======================
Path                                Budget              Internal share at   Margin
                                                        889 ps
==================================  ==================  ==================  ======================
West input to first register        355 ps in           507 ps              +61.6 ps
North tag input to first register   490 ps in           372 ps              +141.6 ps
Register port inputs (``clk_reg``)  1.6 ns in           2.3 ns              +1,060.5 ps
Register port outputs               1.6 ns out          2.3 ns              +2,087.5 ps
East output from its register       400 ps out          462 ps              +229.3 ps
South output from its register      445 ps out          417 ps              +118.2 ps
Port register skew                  5 % of the period                       26.7 ps at SS
                                    or 30 ps of the
                                    mean arrival
==================================  ==================  ==================  ======================

The internal share is the period less the budget and the setup uncertainty,
as in the 1.2 GHz grade's table (Budgets at 833 ps).

The compact deep derivative
---------------------------

Release 1.7 is release 1.6 on a smaller die. A chip places four instances in a
row, so the area it saves counts four times. Function, sources (``make
deep_sources``, ID 0x5445_0008), constraints (``constraints/deep``), clocks,
uncertainties, 5 % OCV, modes, ports and budgets, latencies in cycles, SLVT
share, IR limit, routing layers, the M7 reservation and the own targets are
release 1.6's. Only the outline, the floorplan and the pins' positions change.

============================  ==========================================  ==================================================
Item                          Release 1.6                                 Compact deep derivative
============================  ==========================================  ==================================================
Die                           279.936 by 139.590 um, 39,076.3 um2         250.560 by 124.740 um, 31,254.9 um2 (80.0 %), at
                                                                          most 31,261 um2
Core                          276.480 by 137.430 um, 509 rows             247.104 by 122.580 um, 454 rows
Starting utilization          52 %                                        65 % (cells, taps and macros of the same synthesis)
Width on the M7 grid          162 times 1.728 um                          145 times 1.728 um, so every third M7 track from
                                                                          the die origin stays on the chip's grid
Pins                          Release 1.5's order on every edge           Release 1.6's edge and order for every pin; the
                                                                          west, east and south groups over the spans that
                                                                          the macros leave at those edges
Sign-off configuration        ``signoff/trigger_aligner_deep.toml``       ``signoff/trigger_aligner_deep_compact.toml``,
                                                                          named ``trigger_aligner-deep-compact``, pin order
                                                                          frozen against release 1.6's final DEF
Build and views               ``build/deep`` and ``views/deep``           ``build/deep_compact`` and ``views/deep_compact``,
                                                                          every flow target as ``make deep_compact_TARGET``
============================  ==========================================  ==================================================

Pins of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tap memories stand on the west edge and the bank rows run against the
north, south and east edges, so three groups move to the free spans of their
edges. The north groups keep release 1.6's spans, which now all lie over the
north bank row; the tag inputs, which in release 1.6 came down over the east
end, now cross the last pair. The order along every edge is release 1.6's
(``flow/trigger_aligner_deep_compact/pin_order.txt``).

=================  =====  ====  ===========================  =====================================
Group              Edge   Pins  Span (fraction of the edge)  Release 1.6
=================  =====  ====  ===========================  =====================================
``samp_in_*``      West   66    0.40 to 0.60, between the    0.08 to 0.55
                                tap memories
``reg_*``          North  83    0.35 to 0.44                 the same
Clocks, resets     North  4     0.45 to 0.51                 the same
Scan               North  21    0.54 to 0.62                 the same
``eq_tag*``        North  49    0.905 to 0.99                the same
``acq_*``          East   203   0.36 to 0.64, over the       0.03 to 0.97
                                centre strip
``trig_*``         South  69    0.15 to 0.295, under the     0.05 to 0.30
                                filter column
=================  =====  ====  ===========================  =====================================

The port budgets are release 1.6's. The margins of the compact derivative are
given in the layout notes (Trigger aligner layout, The compact deep
derivative) from its release run.
