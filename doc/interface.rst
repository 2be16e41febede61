Trigger aligner interface
=========================

This page gives what you see at the ports and registers of ``trigger_aligner``.
The functions behind them are described in the specification (Trigger aligner
specification), whose cycle numbering is used here.

Ports
-----

All data ports are registered inside the block at the edge they enter or
leave. Budgets are counted from the mean clock arrival at the block's
registers.

=====  ========================  =====  ==========  =========  ===========================================
Edge   Port                      Width  Direction   Clock      Budget and meaning
=====  ========================  =====  ==========  =========  ===========================================
West   ``samp_in_data``          64     in          clk_core   355 ps input delay. Lane i in bits 8i+7 to 8i, lane 0 oldest
West   ``samp_in_valid``         1      in          clk_core   355 ps. The row is valid. Low for single cycles while the deinterleaver runs, and for any number of cycles while it is stopped
West   ``samp_in_sync``          1      in          clk_core   355 ps. Lane 0 of this valid row is sample 0 of an acquisition
North  ``eq_tag``                48     in          clk_core   490 ps. Index of the first input sample of a corrected block
North  ``eq_tag_valid``          1      in          clk_core   490 ps. ``eq_tag`` holds a tag
North  ``reg_req``               1      in          clk_reg    1.6 ns. Request
North  ``reg_write``             1      in          clk_reg    1.6 ns. 1 write, 0 read
North  ``reg_addr``              16     in          clk_reg    1.6 ns. Byte address
North  ``reg_wdata``             32     in          clk_reg    1.6 ns. Write data
North  ``reg_ack``               1      out         clk_reg    1.6 ns output delay. Acknowledge, one cycle
North  ``reg_rdata``             32     out         clk_reg    1.6 ns. Read data, with ``reg_ack``, else 0
North  ``clk_core``              1      in                     Core clock, 889 ps
North  ``clk_reg``               1      in                     Register clock, 4.0 ns
North  ``rst_core_n``            1      in          async      Core reset, active low
North  ``rst_reg_n``             1      in          async      Register reset, active low
North  ``scan_en``               1      in          both       Scan shift enable, 0 in functional mode
North  ``scan_in``               10     in          both       Scan chain inputs
North  ``scan_out``              10     out         both       Scan chain outputs (0 before stitching)
East   ``acq_data``              64     out         clk_core   400 ps output delay. Delayed samples, lane order as the input
East   ``acq_valid``             1      out         clk_core   400 ps. ``acq_data`` holds a delayed row
East   ``acq_evt0_valid``        1      out         clk_core   400 ps. An event from the word's first source row
East   ``acq_evt0_lane``         3      out         clk_core   400 ps. Lane of the event's sample in ``acq_data``
East   ``acq_evt0_index``        48     out         clk_core   400 ps. Index of the immediate event
East   ``acq_evt0_frac``         8      out         clk_core   400 ps. Fraction of the immediate event
East   ``acq_evt0_slope``        9      out         clk_core   400 ps. Slope of the immediate event
East   ``acq_evt1_*``            as 0   out         clk_core   400 ps. The same for the word's second source row
South  ``trig_valid``            1      out         clk_core   445 ps output delay. An immediate event
South  ``trig_lane``             3      out         clk_core   445 ps. Lane of the firing sample
South  ``trig_index``            48     out         clk_core   445 ps. Sample index (own count plus lane)
South  ``trig_frac``             8      out         clk_core   445 ps. Interpolated fraction, 0 to 255
South  ``trig_slope``            9      out         clk_core   445 ps. y(m) - y(m-1), signed
=====  ========================  =====  ==========  =========  ===========================================

Every output whose valid bit is low is 0. During a core reset every ``trig_*``
and ``acq_*`` output is 0.

Sample input
~~~~~~~~~~~~

Rows are accepted in every cycle with ``samp_in_valid`` high and the core out
of reset. The block never applies backpressure. ``samp_in_sync`` is read only
with ``samp_in_valid``. A row is accepted from cycle 18 after ``rst_core_n`` is
seen high, as given in the specification's Resets section.

Tags
~~~~

A tag is read in each cycle with ``eq_tag_valid`` high and the core out of
reset. Tags need no particular spacing.

East and south outputs
~~~~~~~~~~~~~~~~~~~~~~

A word on ``acq_data`` holds samples P to P + 7 of the stream. Slot 0 carries an
event from the row that holds sample P, slot 1 one from the next row. When the
lane offset is 0 the word is a single row, and only slot 0 is used. A row and
its immediate event leave ``trig_*`` 12 cycles after the row, or 13 with one
invalid cycle after it.

Register port
-------------

The port is a request and acknowledge slave on ``clk_reg``. You hold
``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` until ``reg_ack``
is high. ``reg_ack`` rises at the edge that first samples the request and is
high for that one cycle, and ``reg_rdata`` carries the read data in that cycle. A write
takes effect at the edge that raises ``reg_ack``. A request that is still high
in the cycle after the acknowledge is a new request, so you drop ``reg_req``
with the acknowledge unless you want the access repeated.

Addresses are byte addresses of 32-bit registers. Unlisted addresses, and
addresses that are not multiples of 4, read 0 and ignore writes, and are still
acknowledged. Bits not listed read 0 and ignore writes.

Register map
~~~~~~~~~~~~

========  ==============  ======  ============  ==================================================
Address   Name            Access  Reset         Fields
========  ==============  ======  ============  ==================================================
0x0000    ID              RO      0x5445_0007   Block identifier of release 1.5 (earlier releases in the table below)
0x0004    CONTROL         RW      0             bit 0 TRACK_EN, bit 1 FALLING (polarity), bit 2 INHIBIT (release 1.4)
0x0008    LEVEL           RW      0x0000_1000   bits 7:0 LEVEL (signed), bits 15:8 HYST (unsigned)
0x000C    DELAY           RW      1024          bits 13:0 manual delay in samples, clamped in the core
0x0010    TAP_SELECT      RW      0x0000_0100   bits 5:0 SET, bit 8 PASS. A write starts a switch
0x0014    TAP_COMMIT      RW      0             bits 5:0 SET. A write starts a commit of the staging row
0x0018    STATUS          RO/W1C  see below     register-domain and core status
0x001C    DELAY_STATUS    RO      core          bits 13:0 D in force, bits 30:16 accepted M, bit 31 in reset
0x0020    ACTIVE_SET      RO      core          bits 5:0 SET of the switch in force, also with PASS (0 after a core reset), bit 8 PASS in force, bit 31 in reset
0x0024    EVENT_COUNT     RO      core          bits 15:0 late events, bits 30:16 overflow events (15 bits), bit 31 in reset
0x0028    OTHER_COUNT     RO      core          bits 15:0 unreported crossings, bits 30:16 rejected tags (15 bits), bit 31 in reset
0x002C    HOLDOFF         RW      0             bits 15:0 hold-off length N in rows (release 1.1)
0x0040    STAGING0        RW      none          staging row bits 31:0
...       ...             ...     ...           ...
0x007C    STAGING15       RW      none          staging row bits 511:480
========  ==============  ======  ============  ==================================================

STATUS fields:

=====  =================  ====================================================================
Bit    Name               Meaning
=====  =================  ====================================================================
0      CORE_IN_RESET      the core is in reset now, as seen through the synchronizer, within four register cycles and two core cycles of the core's internal reset, in both directions
1      CORE_RESET_SEEN    sticky, set when a core reset is seen, cleared by writing 1
2      COMMIT_BUSY        a commit is pending
3      SWITCH_BUSY        a switch is pending or waiting to be sent
4      SETTINGS_BUSY      a settings transfer is pending or waiting to be sent
5      REFUSED            sticky, a staging or commit write was refused, cleared by writing 1
8      SYNCED             own count is synchronized (core status)
9      LOCKED             the tracker has accepted a latency (core status)
10     TRACKING           D in force comes from the tracker (core status)
=====  =================  ====================================================================

The core registers (0x001C to 0x0028, and STATUS bits 8 to 10) show the last
status snapshot. While the core is in reset they read 0, with bit 31 set in
0x001C to 0x0028. The counters wrap and are cleared only by a core reset.

CONTROL, LEVEL, DELAY and HOLDOFF form the settings group. A write to any of
them sends the whole group to the core. Each setting is in force from the
first boundary row at least 64 core cycles after the acknowledge of the last
settings write, as the specification's Register domain and crossings section
gives. HOLDOFF always comes into force at the same boundary row as LEVEL and
the polarity.
HOLDOFF and the hold-off itself are new in release 1.1. Release 1.0 reads 0 at
0x002C, ignores writes there and has no hold-off.

INHIBIT is in force from the same boundary row as LEVEL, the polarity and
HOLDOFF. While it is in force, no crossing is detected (Trigger aligner
specification, Trigger inhibit). INHIBIT is new in release 1.4. Releases 1.3
and earlier read 0 at CONTROL bit 2 and ignore writes to it.

The ID register tells the releases apart as far as their register maps
differ. Releases 1.1, 1.2 and 1.3 have the same register map and function and
read the same value. Release 1.5 has release 1.4's register map and function
and reads its own value, so that software can tell the new base from the metal
change. Release 1.6, the deep derivative, has release 1.5's register map with
wider delay fields (Registers of the deep derivative) and reads its own value:

=======  ============  ========================================
Release  ID            Difference
=======  ============  ========================================
1.0      0x5445_0001   first release
1.1      0x5445_0002   HOLDOFF and the event hold-off
1.2      0x5445_0002   1.2 GHz grade of release 1.1
1.3      0x5445_0002   compact outline of release 1.1
1.4      0x5445_0006   INHIBIT, metal-only change of release 1.3
1.5      0x5445_0007   low-power base of release 1.4
1.6      0x5445_0008   deep derivative of release 1.5, D to 32,703
=======  ============  ========================================

Staging registers have no reset. Read them back at any time.

Registers of the deep derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 holds delays up to 32,703 samples, so the delay fields of DELAY and
DELAY_STATUS are one bit wider. Every other register and field is release
1.5's. The accepted M keeps its 15 bits and its place, so bit 31 of
DELAY_STATUS does not move.

========  ==============  ======  ============  ===================================================================================
Address   Name            Access  Reset         Fields in release 1.6
========  ==============  ======  ============  ===================================================================================
0x0000    ID              RO      0x5445_0008   Block identifier of release 1.6
0x000C    DELAY           RW      1024          bits 14:0 manual delay in samples, clamped in the core to 33 to 32,703
0x001C    DELAY_STATUS    RO      core          bits 14:0 D in force, bit 15 reads 0, bits 30:16 accepted M (97 to 32,767), bit 31 in reset
========  ==============  ======  ============  ===================================================================================

DELAY reads back the value written. The core clamps a value of 0 to 32 to 33
and one of 32,704 to 32,767 to 32,703. The tracker accepts M only from
97 to 32,767. A tag that would give a latency outside that range, such as
M = 32,768 for D = 32,704, is rejected and counted in OTHER_COUNT bits 30:16,
and D stays as it is (Trigger aligner specification, The deep derivative).

Where requests meet
-------------------

==========================================================================  =====================================================================
Case                                                                        Outcome
==========================================================================  =====================================================================
Commit and switch pending together                                          Every read slot comes 60 cycles after a commit slot, so a switch at that read slot sees the contents that the commit wrote
Commit to set k pending, switch to set k at a read slot                     The next-set register loads the staging row, not the memories. The commit is written at the next commit slot
Two switches carried out before a boundary takes the first                  The second replaces the first in the next-set register, so the first never comes into force
Staging write while a commit is pending                                     Refused: acknowledged, not written, REFUSED set
TAP_COMMIT write while a commit is pending                                  Refused: acknowledged, not written or started, REFUSED set
TAP_SELECT write while a switch is pending                                  Stored. The last value is sent when the pending switch completes
Settings write while a settings transfer is pending                         Stored. The group is sent again when the transfer completes
Settings and switch in flight together                                      Independent, order free. Each is in force from its own boundary
A tag accepted against a boundary                                           A tag in cycle c moves the delay from the first boundary row in cycle c + 3 or later
Event arriving at a full queue                                              Dropped and counted, even if an entry leaves in the same cycle
Event on a sample skipped by a delay move                                   Dropped and counted as late
Register access while the core is in reset                                  Acknowledged. Core registers read 0 with bit 31 set. Settings, switches and commits are held and carried out when the core leaves reset
Core reset while a commit is pending                                        The commit stays pending and is written after the reset
Register reset while a commit is pending                                    The commit is cancelled unless the core has already reached its commit slot, and then it is written. The staging row keeps its contents
Register reset while a switch or commit is in flight                        The next request of that kind, the pass-through set sent again or a write after the reset, is raised once the old acknowledge has fallen. SWITCH_BUSY or COMMIT_BUSY stays set until the core carries it out
Core register read in the first cycles after a register reset               The last snapshot taken before the reset, until the first one after it, which the register domain takes from three register cycles after the reset
Staging write in the first cycle after a register reset                     Written, since the reset leaves no commit pending
Core access while the register domain is in reset                           The core keeps its settings and set until the register domain sends its reset values again
HOLDOFF written during a hold-off                                           The hold-off in progress keeps the length of its event row. The new N is in force from its boundary row and applies to events from that row on
A hold-off ending on a boundary row                                         The boundary row is held and puts the new settings in force. The next row is the first that can arm the detector, under those settings
Polarity and HOLDOFF changed in one transfer                                Both are in force from the same boundary row. An event on that row or later has the new polarity and the new length. A hold-off started before it keeps the old length, and re-arming after it uses the new polarity
Core reset during a hold-off                                                The hold-off ends and the detector is disarmed. N in force is 0 until the first boundary row after the core takes the settings group again
Register reset during a hold-off                                            The hold-off in progress runs to its end. HOLDOFF reads 0, and N = 0 is in force from the first boundary after the group is sent again
Event row followed by a gap in ``samp_in_valid``                            Cycles without a row do not count. The hold-off covers the next N accepted rows whenever they arrive
INHIBIT set with events in flight or queued                                 Rows ahead of the first inhibited row fire as before, and their events leave ``trig_*`` 12 or 13 cycles after their rows. Queued events leave the east port with their samples
INHIBIT set during a hold-off                                               The hold-off counts its N rows and ends as it would without the inhibit. Rows stay inhibited after it while INHIBIT = 1 is in force
INHIBIT cleared during a hold-off                                           The hold-off runs to its end. The first row after both have ended starts disarmed
INHIBIT cleared with the signal already past the level                      No event. The first event needs an output beyond the re-arm threshold of the polarity in force, then a crossing
INHIBIT with polarity, LEVEL or HOLDOFF in one transfer                     All are in force from the same boundary row. When the inhibit ends, re-arming uses the polarity, level and hysteresis in force then, and an event's hold-off the N in force for its row
INHIBIT set and cleared again before its boundary row                       Only the group in the core at the boundary row counts. A transfer that arrives in time replaces the earlier one, so the inhibit may never come into force
Core reset while inhibited                                                  The core's copies of the group return to their reset values, so the detector runs uninhibited and disarmed from the first row after the reset, with LEVEL 0, HYST 16 and N = 0. INHIBIT = 1 is back in force from the first boundary row after the core takes the group again. That is row 128 (own count 1,024), counting the first row after the reset as row 0, when that first row comes in cycle 25 or earlier, and the first row itself when it comes in cycle 118 or later, with the cycles counted as in the specification's Core reset section. A transfer still pending when the core left reset brings it back from the first boundary after the reset
Register reset while inhibited                                              CONTROL reads 0 at once. The core stays inhibited until the group that the register domain sends after its reset comes into force, at the first boundary at least 64 core cycles after that transfer
CONTROL written in the first cycle after a register reset                   Acknowledged and written as any write. The group sent after the reset carries the written INHIBIT if the write precedes the transfer, and a second transfer follows otherwise
Register access in the first cycle after a core reset                       Acknowledged as any access. CONTROL reads the register domain's value. The core takes the group again once the register domain sees it out of reset
A bank read and a buffered write to it in one cycle (1.6)                   The read goes. The write waits in its buffer for a cycle in which the bank is not read, at most 5 cycles in all
New target under 4 rows after the last boundary that took the target (1.6)  The boundary keeps D in force. The target is taken at the first boundary at least 4 rows after the last boundary that took it
==========================================================================  =====================================================================
