Control units
=============

The always-on logic of Salamis-DLM is made of three units clocked by
``core_root``, the ungated ``core_clk`` (or ``scan_clk`` in test mode): the
input buffer and packet parser (``dlm_axis_rx``), the configuration registers
(``dlm_config``) and the frame scheduler (``dlm_frame_sched``). Three small
wrappers sit on the clock and reset nets: the root clock select
(``dlm_clock_mux``), the regional clock gate (``dlm_clock_gate``) and the reset
synchronizer (``dlm_reset_sync``). Every cycle number below counts rising
edges of ``core_root``, and cycle c is the interval that follows edge c.

Input buffer
------------

The input stage is a two-entry skid buffer. Its first entry feeds the parser,
and its second entry catches the beat that arrives in the cycle in which the
parser stalls. ``s_axis_tready`` is a register that is low exactly while the
second entry is full, so the port sees TREADY fall one cycle after the first
stalled cycle and rise in the cycle after the parser takes a beat again. The
top level ANDs it with ``core_rst_n`` so that no beat is accepted once the
reset pin falls.

After ``core_rst_n`` rises, the synchronizer holds the internal reset through
two more edges, and TREADY rises at the third rising edge of ``core_clk``.
The first beat after a reset can be accepted at the fourth.

Packet parser
-------------

The parser takes at most one beat per cycle from the buffer. It has three
states.

============ =================================================================
State        Meaning
============ =================================================================
header       a header is expected; every beat with TUSER bit 7 at 0 is
             discarded
data         the payload of a data symbol is being received; the remaining
             beat count was loaded from D(N, mode) of the tag's carrier
table        the words of a table load are being received; the next word goes
             to the current address of the selected table
============ =================================================================

The parser starts in the header state after every reset. A header is decoded
in the header state as follows.

======================================= ============================ ==============
Header                                  Action                       Event
======================================= ============================ ==============
type 1, preamble flag = TLAST           symbol open, and the data    none
                                        state unless it is a
                                        preamble
type 1, preamble flag ≠ TLAST           none                         abort
type 2 with TLAST                       configuration write          none
type 2 without TLAST                    none                         abort
type 3, table 0 to 2, without TLAST     table state at the header's  none
                                        first word address
type 3, table 0 to 2, with TLAST        none                         abort
type 3 with table 3, types 0 and 4 to   none                         discard
15
======================================= ============================ ==============

In the data state each payload beat is passed to the map writer as a sample.
The packet ends as follows.

=========================================== ========================= =========
Beat                                        Outcome                   Event
=========================================== ========================= =========
last expected beat with TLAST               sample with sample_last   none
beat before the last expected one, TLAST    symbol abort              abort
last expected beat without TLAST            symbol abort              abort
header beat                                 symbol abort; the header  abort
                                            is decoded next cycle
=========================================== ========================= =========

In the table state a payload beat is a table word, and TLAST returns the
parser to the header state. A header beat in the table state ends the load
with an abort event. Words written before it stay written. After any abort
the parser is in the header state, so the rest of a packet that runs late is
discarded beat by beat until the next header.

The expected payload length is taken from the Subcarrier mapping table of the
interface specification (D = 12U) with the carrier's CARRIER_CONTROL as it
stands when the header is decoded. A header is never decoded in the cycle in
which a configuration write is issued. It waits one cycle, so a data header
that follows a write to its carrier sees the new size, and so does the map
writer, which latches its descriptor from the configuration buses at the
symbol open.

Transfers
---------

Every transfer is a one-cycle pulse from a single output register, so the
parser issues one transfer per cycle at most and always in packet order.

=================== ================================================ =========
Transfer            Issued when                                      Region
=================== ================================================ =========
``symbol_open``     ``writer_ready`` and ``region_enable[0]`` high   map
``sample_valid``    ``writer_ready`` high                            map
``symbol_abort``    at once                                          map
``config_write``    at once                                          none
``table_write``     the table's ``table_busy`` bit was low in the    0: map,
                    cycle before                                     1: front,
                                                                     2: back
=================== ================================================ =========

``writer_ready`` is used in the cycle that it qualifies, so it must not
depend combinationally on ``symbol_open`` or ``sample_valid``. The data
fields of a transfer (``open_tag``, ``sample_data``, ``table_address`` and the
rest) are valid only in the cycle of its pulse.

``table_busy`` is sampled one cycle ahead of the write. This is safe because
only the parser opens symbols and it opens none while a table load is in
progress, so a busy bit can fall during a load but never rise.

``wake_request[r]`` is high while the parser is in a packet for region r or
holds a transfer for it: the data state and any held open, sample or abort
for the map region, and the table state or a held table word for the region
of the selected table. The parser never writes into the output region, and
``wake_request[3]`` is 0. Samples, aborts and table words are always loaded
in a cycle in which the parser already raises the wake request of their
region. The scheduler then enables that region for every cycle in which they
can be issued, and only the symbol open, which can be the first transfer of a
packet, is gated by ``region_enable[0]``.

Status events
-------------

``event_discard`` and ``event_abort`` pulse in the cycle in which the parser
takes the beat that decides them, and the top level registers them onto
``status_event``. When no earlier beat waits in the buffer, ``status_event``
pulses in the second cycle after the cycle of the beat's handshake, and one
cycle later for a header that follows a configuration write directly. A beat
that waits behind a stalled beat is reported that much later. An abort by a
header inside a packet is reported in the cycle in which the header is first
examined. A discard and an abort never pulse in the same cycle.

Configuration registers
-----------------------

The register map, with addresses and reset values, is the Configuration
registers table of the interface specification. A register takes the value
of a write in the cycle after ``config_write``. Size codes 5 to 7 are stored
as 4 and a segment of 3 is stored as 0, and the unused bits of a value are
dropped. The per-carrier registers are packed onto the buses below, with
carrier 1 in the upper half.

================================ ============ ============ ==========
Bus                              Carrier 0    Carrier 1    Register
================================ ============ ============ ==========
``carrier_size``                 2:0          5:3          CARRIER_CONTROL 2:0
``carrier_fusc``                 0            1            CARRIER_CONTROL 4
``carrier_offset``               7:0          15:8         PERMUTATION_OFFSET
``carrier_segment``              1:0          3:2          PREAMBLE_SEGMENT
``carrier_pilot_amplitude``      14:0         30:16        PILOT_AMPLITUDE
``carrier_preamble_amplitude``   14:0         30:16        PREAMBLE_AMPLITUDE
``carrier_output_shift``         3:0          7:4          OUTPUT_SHIFT
================================ ============ ============ ==========

Bits 15 and 31 of the amplitude buses are 0.

Frame scheduler
---------------

``frame_strobe`` is registered at the input, and a second register finds its
rising edge. If the strobe is low in cycle t − 1 and high in cycle t, the
frame starts in cycle t + 2, and the ``downlink`` flag is high for
DOWNLINK_LENGTH × 1,024 cycles from there. A strobe held high for several
cycles starts one frame, and a new rising edge starts a new frame at any
time. A strobe that is high when a core reset ends starts a frame. Until the
first frame after a reset, and while DOWNLINK_LENGTH is 0, the flag stays
high.

The frame counter counts blocks of 1,024 cycles and stops at 65,535 blocks,
so an uplink without a strobe never wraps back into a downlink. It runs two
cycles ahead of the frame, which lets the compare with DOWNLINK_LENGTH be
registered. A change of DOWNLINK_LENGTH reaches the flag two cycles after the
register changes.

``symbol_start_ok`` is the registered result of ``cp_next_remaining`` ≤
``start_lead``, so it reflects both inputs one cycle late. It is 0 during
reset. The path from the output region to the generator crosses the die, and
the extra cycle is small beside the start window.

Region enables
--------------

Each region enable comes straight from its own register, ``region_enable_q``
in the scheduler, with no logic after it. The register drives the enable of
one clock gate, and is placed beside that gate. The gate's latch is open
while the clock is low, so the value that the register takes at edge c gates
edge c + 1 of the region. The path is timed in one cycle against the gate's
clock, which arrives earlier than the clock of the register, and any logic
after the register would come out of that shortened cycle. This is also why
a region clocks in the cycle after its wake decision: a request seen in cycle
c − 1 sets the enable at edge c, and the region sees edge c + 1.

The enable of region r in cycle c is

- 1 if the core reset was asserted in cycle c − 1,
- 1 if the ``downlink`` flag is high in cycle c,
- otherwise 1 if, in cycle c − 1, ``wake_request[r]`` or ``region_busy`` of r
  or of any region upstream of r was high, and 0 if not.

The regions are ordered map, IFFT front, IFFT back, output, so the output
region also runs while any other region is busy. A region stops by itself one
cycle after its own and its upstream busy flags and its wake request are all
low, which is checked in every cycle of the uplink.

Each region must keep its busy flag high in every cycle in which it holds
data that must still move, and through the cycle in which its output
register presents its last data to the next region. The next region clocks
that data in at the following edge and its own busy flag takes over from
there, so no region stops with data in flight. ``region_busy[3]`` includes
the output FIFO's reset handshake, which keeps the output region clocked
until that handshake ends.

In the uplink, a data header whose symbol open finds the map region stopped
keeps TREADY low for one cycle, and a table load for a stopped region for
none, because the table state raises the wake request a cycle before the
first word is loaded.

Region gating at the ports
--------------------------

The enables are not ports, but every rule above follows from events at the
ports. This section states those rules with their cycle counts. It is the
specification that the top-level testbench checks at the four gates. Edges
are rising edges of ``core_clk``. Edge h is the edge that takes a beat at the
input, with TVALID and TREADY both high. The enable of a region is the level
at its gate's ENA pin. The wake decision of a region is the edge at which
its enable rises.

================== ==========================================================
Rule               Statement
================== ==========================================================
gate               A region receives edge c + 1 if and only if its enable was
                   high in cycle c. A stopped region is therefore clocked
                   again at the edge after its wake decision, and at no other
                   edge.
downlink           Every enable is high in every cycle of the downlink, as
                   the interface chapter's Frame timing defines it, including
                   the time before the first frame after a reset and while
                   DOWNLINK_LENGTH is 0.
core reset         Every enable is high from the second edge with
                   ``core_rst_n`` low through the second edge after it rises.
wake on a packet   A packet whose header arrives while the block is idle in
                   the uplink (the stop rule below holds) wakes its region at
                   edge h + 2 exactly: the map region for a data or preamble
                   symbol, the region of the table for a load of table 0, 1
                   or 2. A symbol wakes the other three regions at edge
                   h + 4 exactly. A configuration write wakes no region.
packet             The enables that a packet raised stay high until its last
                   beat is taken.
symbol in flight   From edge h + 4 after such a symbol's header until its
                   first beat leaves at the DFE port, the output region's
                   enable is high.
stop               In the uplink, every enable is low once the block is idle
                   at its ports. It is low from the third edge after the last
                   beat taken or offered at the input. A packet still waiting
                   for its TLAST keeps the block busy. The enable is also low
                   from the fourth edge after the last beat of the last
                   accepted symbol leaves at the DFE port. A region that is
                   idle when the downlink ends has its enable low from the
                   first edge of the uplink.
reset flush        A reset of either domain may keep the output region's
                   enable high for 10 ``dfe_clk`` cycles plus 13 ``core_clk``
                   cycles after its pin rises.
================== ==========================================================

The numbers follow from the timing above.

* A header that arrives while the block is idle finds the input buffer
  empty. Nothing waits in the buffer, and no busy region can stall the
  parser. The buffer takes the header at edge h and the parser decodes it at
  edge h + 1. From that cycle on, the data or table state raises
  ``wake_request``. A symbol open is held for the enable, so it also raises
  ``wake_request``. The enable register takes it at edge h + 2, and the gate
  passes edge h + 3. This is the one-cycle hold of the interface chapter.
  The open is issued in cycle h + 2 and the map writer takes it at edge
  h + 3. The writer's busy flag is then high, and the scheduler raises the
  enables of every region downstream of the map region at edge h + 4.
* The busy flags hand a symbol from region to region without a gap. The
  output region runs while any region is busy, so its enable stays high
  from edge h + 4 until the symbol reaches the output FIFO. The FIFO is
  short against a symbol, so most of the symbol is still in the
  cyclic-prefix buffer when its first beat leaves.
* The parser decodes the last beat of a packet at edge h + 1. Its transfer
  is held in cycle h + 1 and keeps ``wake_request`` high, so the region
  takes it at edge h + 2. The enable falls at edge h + 3, and the region's
  last edge is h + 3. The output region's busy flag falls when the
  cyclic-prefix buffer writes the last entry into the FIFO. That entry
  crosses two synchronizer stages before it can leave, so every enable is
  already low when the last beat leaves at the DFE port.
* ``downlink`` in cycle c enters the enable of cycle c. A region that was
  idle in the last cycle of the downlink therefore has its enable low from
  the first edge of the uplink.
* After a reset, the flush handshake ends after these steps: the DFE reset
  synchronizer releases (two ``dfe_clk`` edges), the hold crosses to the
  DFE side (two) and the acknowledge is set (one); the acknowledge crosses
  back (two ``core_clk`` edges), the write side clears its pointer and
  releases its hold (three), the release crosses (two ``dfe_clk``) and the
  acknowledge falls (one); the fall crosses back (two ``core_clk``),
  ``write_stopped`` clears (one), and the enable falls (one). That makes 8
  ``dfe_clk`` and 9 ``core_clk`` edges. One cycle is added for the pin's
  phase and for the phase at each of the three crossings, and two
  ``core_clk`` cycles are kept as margin. The sum is 10 ``dfe_clk`` and 13
  ``core_clk`` cycles. The resets run measures 28 ``core_clk`` cycles at the
  nominal ``dfe_clk``, against the 41 that the sum allows.

Clock and reset wrappers
------------------------

``dlm_clock_gate`` is one ICGx1_ASAP7_75t_R cell (instance ``u_cell``), with
the region enable on ENA, ``test_mode`` on SE so that every gate passes its
clock in test mode, the root clock on CLK and the region clock on GCLK.

The kit has no multiplexer cell, so ``dlm_clock_mux`` passes the clock
through one AO22x2_ASAP7_75t_R (instance ``u_cell``), with ``clock_a`` and the
inverted select on one AND input pair and ``clock_b`` and the select on the
other. The inverter (``u_select_inverter``) lies on the select alone, which is
static in each mode, so the clock path is the one AND-OR cell. The layout
swaps both cells to their SLVT flavour.

``dlm_reset_sync`` has two flip-flops with asynchronous set (the kit's
DFFASRHQNx1_ASAP7_75t_R). A low ``async_reset_n`` sets both, so ``reset``
rises at once. After the pin rises, a 0 is shifted through them and
``reset`` falls after the second rising edge. In test mode ``reset`` is the
inverted pin, so scan controls it directly.

Minimum core reset length
-------------------------

The reset net reaches every flip-flop's synchronous reset through a buffer
tree that is not timed against the asynchronous assertion, so the first edge
after ``core_rst_n`` falls may catch only part of the design. The steps are
counted in rising edges of ``core_clk``.

================================================ ==============================
Step                                             Edge
================================================ ==============================
reset settled at every flip-flop                 second edge with ``core_rst_n``
                                                 low
always-on units cleared, every enable set to 1   the same edge
every region clocked with reset asserted         the next edge
reset released by the synchronizer               second edge after
                                                 ``core_rst_n`` rises
================================================ ==============================

The logic therefore needs ``core_rst_n`` low for two ``core_clk`` cycles.
The synchronizer keeps the reset asserted through two edges after the pin
rises, so every region, stopped or not when the reset arrives, sees at least
two edges in reset. The interface specification allows no reset shorter than
16 cycles, which meets this with margin. The output FIFO's reset handshake is
held by its own busy flag and sets no minimum length.

Verification
------------

The testbench ``control_tb`` runs the parser, the configuration registers
and the scheduler with the real clock gates, clock select and reset
synchronizer on the kit's cell models. Models of the four regions run on
their own gated clocks: a map writer with random ``writer_ready`` and a busy
flag while a symbol is open and for a while after it ends, and three
downstream regions that stay busy for a few cycles after their upstream
region. A transfer issued while its region is stopped is therefore never
seen and shows as missing. The expected transfers and events come from a
model of the parser fed at the port handshake, and the expected enables and
``downlink`` flag from a model of the frame timing, compared in every cycle.

=========================================== ==================================
Case                                        Check
=========================================== ==================================
reset values and every register, both       buses equal the register model
carriers, size and segment limits,
unmapped addresses, a write without TLAST
data symbols of all ten sizes and modes,    every open, sample and last flag
preambles, with random gaps and writer
backpressure
table loads of tables 0 to 2 with address   every word and address; table 3
wrap, table 3                               discarded
early TLAST, missing TLAST, header inside   aborts, discards and the packet
a data packet and a table load, unknown     after them
types, header-only packets that need a
payload, stray beats
table loads while the table is busy         no write while busy, TREADY held
frames of one and two blocks, a packet      enables and flag in every cycle,
across the end of the downlink, no uplink   no lost sample
access into a stopped region                TREADY low at most two cycles
core reset inside a data packet and inside  no beat accepted in reset, every
a table load in the uplink                  region clocked in reset, TREADY
                                            high after the third edge, the
                                            rest of the packet discarded
a stray beat on an idle input               discard event in the cycle after
                                            the handshake
=========================================== ==================================

The testbench passes in the simulator and in Verilator. Three injected
faults make it fail: a sample corrupted on the wire, a region enable held low
through a reset, and ``table_busy`` hidden from the parser.
