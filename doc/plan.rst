Design specification
====================

Alabaster-FSR is the tile-bin fragment sorter of the GPU. It takes the
rasterizer's quads, four per cycle, sorts their fragments into one linked list
per pixel of a 16x16-pixel bin, and sends each bin to its shader cluster as
waves of fragments in which no pixel appears twice. The GPU has four shader
clusters and the sorter has one slice per cluster. The design is one top,
``fsr_top``, holding four copies of one hardened slice, ``fsr_slice``, in
ASAP7 at 900 MHz (1.111 ns at SS, 0.63 V, 100 C). The clock follows from the
fill-rate target of 14.4 Gfragments/s at 16 fragments per cycle.

What you see at the ports and registers, with every rule that verification
needs, is given in the Interface document. This document explains how the
design meets it and how it is built.


Data flow
---------

A rasterizer beat of up to four quads is registered in the input beat
register at the north end of the spine, the strip of top logic between the
two slice columns. It moves into the splitter's beat register once the beat
ahead has gone, and the splitter writes each valid lane's quad, with its last
flag, into the FIFO of the slice that owns the bin. Each FIFO
accepts one quad per cycle and each slice takes its lanes in lane order, so a
beat whose lanes share an owner stays in the splitter for more than one cycle
while the next beat waits in the input register. A beat with one quad for
each slice is taken every cycle, which gives the peak of 16 fragments per
cycle.

Each FIFO's registered output drives its slice's quad port. The slice appends
one quad per cycle, that is up to four fragments, to per-pixel lists in the
bin buffer that is sorting. Meanwhile it reads the other buffer out, four
fragments per cycle, as wave beats on its wave port. The two buffers swap
roles bin by bin, so sorting and dispatch overlap.

The banks follow the banked-memory pattern of CS250 Lecture 9, Memory, section
"Banked Multiport Memory". A pixel's bank is fixed by its address bits
``{pixel_y[0], pixel_x[0]}``. The four pixels of a quad always land in four
different banks, and the four lanes of a wave beat each read one bank, so no
request ever waits for a bank and there is no arbitration.

Each column also carries the GPU's 257-bit tile-buffer writeback bus from the
shader clusters in the north to the L2 interface in the south, through one
register in each slice.


Top logic
---------

The top holds, at the north end of the spine, the two rasterizer beat
registers, the splitter, the AXI4-Lite slave, the CONTROL register and the 24
event counters. The four quad FIFOs sit in the spine beside their slices. A
FIFO holds ``QUAD_FIFO_DEPTH`` entries of 73 bits (last flag and quad), 5 as
built. The requirements allow 4 to 12, and the depth was set by the first
synthesis to come nearest the estimate of 16,000 top cells: 15,906 cells at
depth 5, 17,708 at 6 and 21,119 at 8. A slice pauses for up to 3 cycles at a
bin hand-off (see `Throughput`_), and a full FIFO takes two to three cycles to
reach the splitter. Five entries absorb one such pause, so that one slice's
pause does not stop the rasterizer for the other three.

``rast_ready`` comes from a register, so the splitter decides it a cycle
ahead. It counts a FIFO as having room in the next cycle only if the FIFO has
room after this cycle's write without any read, because ``quad_ready``
arrives late from the slice. ``rast_ready`` can therefore fall for a cycle in
which the FIFOs had room, but it is high only when the input beat register is
free at the next edge.

The counters live in the core domain and count the slices' event pulses. The
AXI slave reads them, and STATUS, directly as timed synchronous paths, since
``axi_clk`` is derived from ``clk`` (see `Clocking`_). CONTROL lives in the
AXI domain and drives ``cfg_wave_beats`` of every slice.


Slice
-----

Buffers
~~~~~~~

A slice has two bin buffers, A and B. A buffer is four node banks
(``fakeram_256x64``, 256 nodes of 64 bits, single port) and four pixel tables
(``fakeregfile_64x64``, one word per pixel of the bank, one read and one
masked write port). That is 16 macros per slice. Per bank and buffer, two
64-bit maps in flops mark the pixels that hold fragments (valid) and the
pixels that can take no more (sealed). A pass opens by clearing these maps in
one cycle, so the tables need no clearing.

A buffer is in one of four states. The macro ports of a buffer are switched
to the engine that owns it, so no macro ever serves both engines at once.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - State
     - Owner of the macro ports
     - Leaves the state when
   * - free
     - none
     - the append engine opens a pass in it
   * - sorting
     - append engine
     - the pass has closed and the node and table writes of its last quad
       have landed, one edge after that quad leaves A0
   * - closed
     - none
     - the dispatch engine takes it, as soon as it is done with the other
       buffer
   * - dispatching
     - dispatch engine
     - the last table write of the pass has landed

Passes open in the buffers alternately, and they are dispatched in the order
in which they closed. The append engine waits in A0 when the buffer it needs
is not free, and the dispatch engine waits when no buffer is closed. Neither
wait can last for ever, because a closed buffer is always dispatched and a
dispatched buffer is always freed.

Append pipeline
~~~~~~~~~~~~~~~

The append engine takes one quad per cycle and keeps primitive order per
pixel.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - A0
     - Takes the quad from the quad port. A change of bin tag closes the open
       pass, and a quad with no open pass opens one in the next buffer, taking
       ``cfg_wave_beats``. Looks up the valid and sealed maps for the four
       pixels, allocates nodes from each bank's free-node counter (see
       `Capacity`_) and drives the table reads at ``{quad_y, quad_x}``. A quad
       with a covered pixel that has no slot closes the pass full and waits
       here for the other buffer, in which the bin continues.
   * - A1
     - The table words arrive. If the quad ahead, now in A2, wrote the same
       pixel, its new tail and count replace the read data, since its table
       write lands on the edge that launched this read. Writes the fragment
       into the node at the old tail (or at the new head for a first
       fragment), with ``next`` set to the pre-allocated node. Writes tail and
       count, and head for a first fragment, under the table's write mask.
   * - A2
     - Holds the table write of the quad for the forward into A1.

A quad two apart needs no forward, because its write has landed before the
read. The forward select is computed in A0 from the quad positions, so A1 has
only a multiplexer in the loop from the table's read data to the node write
address. That loop is the tightest in the slice. The macros' clock-to-output
time is 218 ps and their setup 50 ps in the kit's views, 240 ps and 55 ps
with the 10% derate that the views take, which leaves 1,111 - 33 - 240 - 55 =
783 ps for logic and wire inside one bank quadrant.

A quad with no coverage appends nothing but carries its tag and last flag
through the pipeline. A quad with the last flag closes the pass after it
appends.

Dispatch pipeline
~~~~~~~~~~~~~~~~~

The dispatch engine runs four bank lanes in lockstep, one beat per cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - D0
     - Each lane picks the lowest-numbered pixel of its bank that is valid,
       not yet in this wave and not in flight, and drives the table read.
       Issues the beat only with a credit from the output queue.
   * - D1
     - Takes head, tail and count and drives the node read at head.
   * - D2
     - Takes the node word, writes head = ``next`` and count less one, clears
       the valid bit when the list becomes empty, and places the fragment in
       lane b of the beat.

A pixel is in flight from D0 until its D2 table write lands, three cycles, so a
pixel popped in one wave is eligible again in the next without a hazard. A
wave ends after ``cfg_wave_beats`` + 1 beats or with the pass. It ends
shorter only when no lane has a valid pixel outside it, counting pixels still
in flight from the previous wave. This is decided when the wave's newest beat
reaches D2 and no later beat has been issued. By then every earlier pop has
landed, so a valid pixel outside the wave would be eligible, and if there is
none the beat in D2 takes ``wave_last``. A wave can therefore wait up to two
cycles for a pixel of the previous wave. Deciding at D0, as a first version
did, ended a wave early whenever its only remaining candidate was still in
flight from the wave before.

Dispatch walks a list by its count and never past
it, so the ``next`` field of a sealed pixel's last node is never read. A pass
with no valid pixel sends its single beat with no valid lane.

Beats enter a four-entry output queue. D0 issues a beat only while it holds a
credit for a queue entry, and the credit returns when a beat leaves on the
wave port. Four entries cover the three dispatch stages and the registered
output, so the queue sustains one beat per cycle while ``wave_ready`` is high,
and ``wave_ready`` can fall in any cycle without losing a beat.

Capacity
~~~~~~~~

Every pixel list carries one pre-allocated node at its tail, so that A1
writes each fragment's node once, with its ``next`` already known, and never
has to go back to the node before it. A pixel's first
fragment therefore takes two nodes and every later one takes one. Without
further rules every touched pixel would keep one empty node, and a bank could
not be filled. The last node is therefore spent differently. When a bank has
no node left to pre-allocate, a fragment goes into its pixel's pre-allocated
node and seals the pixel, and a first fragment that finds exactly one free
node takes it and is sealed at once.

For four full-coverage layers a bank's 64 pixels use 64 x 2 = 128 nodes in the
first layer and 64 each in the second and third, which is all 256. The fourth
layer then fills the 64 pre-allocated nodes and seals every pixel, so the bank
holds 4 x 64 = 256 fragments and the bin 1,024, exactly the buffer size. The
first quad of a fifth layer finds its pixels sealed and closes the pass full.
A quad is appended whole or not at all, so the pass that continues a bin
starts with that quad.

Writeback
~~~~~~~~~

``wb_in`` is registered once in the band across the middle of the slice and
leaves as ``wb_out``. The valid bit loads at every edge, and the 256 data
flops are clock-gated by it to save power. The register has no reset. The bus
belongs to the GPU and has no ready, so a reset that dropped or delayed a beat
would lose data that no one can resend.


Throughput
----------

Append and dispatch each move four fragments per cycle, and there are two
buffers. A bin of N quads takes N cycles in A0 and, when its waves are full,
N beats in D0. Let L be the time that its buffer is held beyond those
dispatch beats. The first D0 comes two cycles after the bin's last quad was
in A0, once its writes have landed, and the buffer is free two cycles after
the last D0, once the last table write has landed. So L is 3 cycles. A slice
then starts bin k+1 at most ``max(N(k), N(k-1) + L)`` cycles after bin k.
Equal bins give at least 16N/(N + L) fragments per cycle, 15.75 at N = 192,
and even L = 4 would give 15.7. A steady run does a little better, because
the wait for a free buffer overlaps the next hand-off and the stall falls
only on every other bin, which gives about 16N/(N + L/2) = 15.9. The
specification's figure of 15.2 (95% of the peak) holds with margin. A change
of bin tag without a last flag costs one more cycle per bin.

Unequal bins cost more, because a short bin waits for the long one before it
to drain. Bins alternating between 192 and 128 quads give 13.2 fragments per
cycle, and sizes spread evenly from 128 to 192 give about 14.9. This is a
limit of two buffers, and the 15.2 figure is stated for equal bins only. A
third buffer would remove most of the loss at a cost of eight more macros per
slice.


Resets
------

Each reset has its own synchronizer at the top, two ``DFFASRHQNx1`` cells
behind the synchronizer wrapper, followed by one plain register. The
synchronizer asserts at once and releases on the second edge. The plain
register behind it makes both assertion and release happen on clock edges,
so no register ever sees a reset edge between clock edges. Every other
register has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one, and data-path registers that need no reset have none.

The core reset reaches the top's logic and every slice on the same edge. The
plain register (``core_reset_n_q``) drives each slice's ``rst_n``, and each
slice registers it once. The top's own logic uses a second register of its
own at the same depth. The AXI reset is synchronized on ``axi_clk`` and used
after its one plain register. Every ready output is gated by the registered
reset of its domain, so no transfer completes on an edge at which the domain
is in reset. The clocks run throughout both resets.

A core reset alone empties both beat registers, the FIFOs, the buffers and the
output queues, drops all work in flight and clears the counters. It never
touches the writeback bus, the AXI slave or CONTROL. An AXI reset alone drops
the slave's held requests and responses and returns CONTROL to its default.
It never touches the counters, the FIFOs or the slices. A pass takes
``cfg_wave_beats`` only when it opens, so an AXI reset in mid-bin changes no
open pass. The exact edges are given in the Interface document, section
Resets.

In ``test_mode`` the raw reset ports replace the synchronizer outputs, ahead
of the plain registers, so that the resets are controllable during scan.


Clocking
--------

Each level has one clock tree from ``clk``. The top's tree runs down the
spine and allows for each slice's own insertion delay, which the slice's
timing view gives. Budgets count from the mean clock arrival at the
registers.

``axi_clk`` is ``clk`` through one integrated clock gate (an ``ICGx1`` cell
behind the clock-gate wrapper) at the north end of the spine. Its enable is
the ``axi_clk_en`` port, which the clock controller drives high in every core
cycle that ends on a rising edge of the 450 MHz clock. The gate's latch is
transparent while ``clk`` is low, so ``axi_clk_en`` is timed like any input
to a rising edge, with a 500 ps budget. The generated clock is declared on the
gate's output with edges {1 2 5} of ``clk``. It rises with edge 1, falls with
edge 2 and rises again with edge 5, which is a 2.222 ns clock high for half a
core cycle. The port on the divided clock gets its phase at the boundary, and
the AXI master outside uses the same edges.

Every AXI-domain register, the AXI reset synchronizer included, sits behind
the gate, so both clocks share one tree and every crossing is a timed
synchronous path. A path from ``clk`` to ``axi_clk`` or back has one core
period, since the next capturing edge is always one ``clk`` edge away. No
crossing needs a synchronizer. The gate's test enable is ``scan_en``, so
``axi_clk`` follows ``clk`` in the shift mode. Every other clock gate in the
design, such as the one on the writeback data flops, has its test enable on
``scan_en`` too.


Scan
----

Scan flops are ``SDFH`` cells, swapped in by the project's own script after
floorplan, because the flow's own scan replacement crashes on ASAP7. They are
stitched by location into chains of at most 500 flops. Each slice has 8
chains, enough for 4,000 flops. The top's own chains follow its flop count
once ``QUAD_FIFO_DEPTH`` is set. At depth 5 the top has 2,962 scan flops
(1,460 of them in the FIFOs and 768 in the counters). Six chains would hold
them, and the top uses all 8 of its chain ports on ``scan_in[39:32]``, which
gives chains of 370 or 371 flops and a shorter shift. Every chain has its own
top port. A depth of 10 or more needs more than 8 chains and therefore more
scan ports.

The shift mode runs ``clk`` at 10 ns with ``test_mode`` at 1. A scan shift
simulation pushes a pattern through every chain of the netlist.

Scan protocol
~~~~~~~~~~~~~

The scan enable is slow (launch-off-capture, with no capture at speed). The
requirements name two modes, functional and scan shift, and ask for no
at-speed test, so ``scan_en`` does not have to settle within one core
period. The tester raises ``scan_en``, shifts at 10 ns, lowers ``scan_en``,
leaves at least one whole shift cycle (10 ns) with no clock edge, pulses one
capture edge, and raises ``scan_en`` again at least one shift cycle before
the next shift edge.

The constraints follow that protocol:

* The functional mode holds ``scan_en`` at 0 (constraints/scan_en_idle.sdc,
  which sign-off reads ahead of each level's functional constraints), since it
  is 0 in functional operation.
* The shift mode leaves ``scan_en`` free, with the shift budget of every
  port, so that its transitions into every scan flop's ``SE`` pin and into
  the test enable of every clock gate, the AXI clock gate included, are timed
  against the 10 ns shift clock in both levels. The shift paths
  (``scan_en`` = 1) and the capture paths (``scan_en`` = 0) are both timed in
  that mode, at the shift clock.
* The flows read the functional constraints without the idle file, so they
  still time ``scan_en`` against ``clk`` with the port budgets (700 ps at a
  slice, 500 ps at the top). That over-constrains the scan enable trees, and
  it makes the flows' hold repair see the shift paths.

The first plan timed ``scan_en`` at the core clock in the functional mode,
for a tester that lowers it after the last shift edge and captures one core
period later (launch-off-shift). Flat timing across both levels missed that
by 33.9 ps at SS into ``u_slice_se`` in the release 1.0 run: the top's run
on the slice views met it, but flat timing counts the slice budget from the
mean register arrival over both levels. The protocol was changed instead of
adding a scan enable pipeline register at each slice's entry, since no
at-speed test is asked for.


Floorplan
---------

Slice
~~~~~

The slice is cut into four quadrants, one per bank lane, because every
critical loop (tail forward, head read to node read) stays within one bank.
Bank b sits in quadrant b: 0 north-west, 1 north-east, 2 south-west and 3
south-east, in the slice's own frame, in which the spine side is west. Each
quadrant has two macro columns, buffer A and buffer B, with that bank's lane
logic in the channel between them. Memory pins lie on the macros' left edge,
so column A is mirrored (MY) and column B is not, and both face the channel.
In the north quadrants a node bank sits at the north edge with its table
below it. The south quadrants are the mirror image, so the four tables face a
band across the middle of the slice, where the writeback register and the
pass control sit. The quad input register, the allocation counters and the
bin control take a strip on the west side. The beat assembly and the output
queue take a strip on the east side.

The outline follows from the macros.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - node bank ``fakeram_256x64``
     - 16.72 x 42.0 um, 702.2 um\ :sup:`2`
   * - pixel table ``fakeregfile_64x64``
     - 8.36 x 28.0 um, 234.1 um\ :sup:`2`
   * - macros per slice, 8 of each
     - 7,491 um\ :sup:`2`
   * - halo around each macro
     - 2.0 um
   * - core height, 2 x (42.0 + 2.0 + 28.0 + 2.0) + band
     - 154.44 um (572 rows) with a 6.44 um band
   * - standard cells at the first synthesis, with the scan swap
     - 2,076 + 206 = 2,282 um\ :sup:`2`
   * - core area at 50% starting utilization, macros counted
     - 19,545 um\ :sup:`2`
   * - core width, on the 0.054 um site
     - 126.576 um
   * - outline with a 1.08 um margin
     - 128.736 x 156.6 um, aspect 0.822

The height is fixed by two stacks of a node bank and a table with their
halos, plus the band that holds the writeback register. The width then sets
the utilization, from the first synthesis of the full RTL (16,122 cells). The
slice came out smaller than the estimate of 23,000 cells, so the outline is
narrower than first planned, and the aspect is near the low end of 0.8 to
1.2. In the width, the four macro columns (4 x 16.72 um) and a 4.0 um gap
between the west and east quadrants leave 55.7 um, split equally between the
west strip, the two lane channels and the east strip, 13.92 um each.

The pins sit on the edges that the data flow gives. Clock, reset, scan, the
quad port, ``cfg_wave_beats`` and the events are on the west (spine) edge, on
M4. The wave port is on the east edge, on M4. ``wb_in`` enters at the north
edge and ``wb_out`` leaves at the south edge, on M5, at the same x positions
so that the bus runs straight through a column. The slice routes on M1 to M6.
The macros block M1 to M4, so the writeback bus crosses them on M5 and M6.

Top
~~~

The top is two columns of two slices with the spine between them. The west
slices are mirrored about the spine (MY) and the east slices are not, so every
slice has its quad port toward the spine and its wave port toward the die's
outer edge. No slice is flipped north to south, so ``wb_out`` of a north slice
lies straight above ``wb_in`` of the slice below it.

The spine is set by the roughly 500 pins at its north end: 298 for the
rasterizer, 112 for AXI4-Lite, 80 for scan and 6 for clock, resets and test.
On the vertical layers M5 and M7 at every other track (0.096 and 0.128 um)
they need about 27 um of edge, so the spine is 30.24 um wide. That also
leaves room for its vertical wiring, mainly the quads to the south FIFOs and
the events of the south slices to the counters.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - spine width
     - 30.24 um
   * - port strips along the die edges
     - 5.4 um
   * - channel between north and south slices
     - 5.4 um (at most 12 um)
   * - die width, 5.4 + 128.736 + 30.24 + 128.736 + 5.4
     - 298.512 um
   * - die height, 5.4 + 156.6 + 5.4 + 156.6 + 5.4
     - 329.4 um

The channel carries only the 257 writeback wires from one slice to the next,
straight down on M5, and the top's power straps. The top routes signals on M1
to M7 and joins the slices from M7. Rasterizer, AXI4-Lite, clock, reset and
scan pins enter at the north end of the spine. ``wb_west_in`` and
``wb_east_in`` enter at the north edge above their columns and the outputs
leave at the south edge below them. Wave port n leaves at the west die edge
for slices 0 and 2 and at the east edge for slices 1 and 3, beside its slice.


Timing budgets
--------------

The top's ports take these budgets, counted from the mean clock arrival, with
33 ps setup and 8 ps hold uncertainty and 5% OCV. Port drivers are
``BUFx4_ASAP7_75t_R`` and loads are 5 fF, 10 fF on the writeback bus.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Top interface
     - Outside delay (func)
   * - rasterizer, both directions
     - 500 ps of 1,111 ps
   * - waves, both directions
     - 450 ps
   * - writeback, in and out
     - 560 ps
   * - AXI4-Lite, both directions
     - 1.1 ns of 2.222 ns, on ``axi_clk``
   * - other synchronous ports (``axi_clk_en``)
     - 500 ps
   * - every port in the shift mode
     - 3.0 ns of 10 ns

One slice constraint set must hold in all four placements, north and south,
mirrored and not. Mirroring changes nothing at the ports, since every slice
has its spine edge toward the spine and its wave edge on the die edge. North
and south differ in two ways: the south slices are about 160 um further down
the spine from the north end, and the writeback bus of a north slice comes
from the die edge while that of a south slice comes across the channel. Each
budget below is taken from the worse placement. The inside share is what the
slice keeps, 1,111 - 33 ps less the outside delay.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - Slice ports
     - Outside
     - Inside
     - Derivation (worse placement)
   * - ``quad_valid``, ``quad_data``, ``quad_last`` in
     - 700 ps
     - 378 ps
     - Driven by the FIFO's output register beside the slice, about 100 ps
       with the wire. The slice registers them in A0 near its west edge.
   * - ``cfg_wave_beats``, ``rst_n`` in
     - 700 ps
     - 378 ps
     - Driven from the north end of the spine. To a south slice this is
       about 240 um of wire, with clock-to-output about 250 ps.
   * - ``quad_ready`` out
     - 700 ps
     - 378 ps
     - Registered in the slice. The FIFO's pop and next-entry multiplexer use
       the top's share.
   * - ``event_*`` out
     - 600 ps
     - 478 ps
     - Registered in the slice. A south slice's pulse runs about 240 um to
       the counters at the north end (about 120 ps) and the 32-bit increment
       takes about 400 ps at the slow corner.
   * - ``wave_*`` out, ``wave_ready`` in
     - 470 ps
     - 608 ps
     - The top's 450 ps plus 20 ps for the short wire from the slice's outer
       edge to the die edge, the same in every placement.
   * - ``wb_in``
     - 600 ps
     - 478 ps
     - North slice: 560 ps at the die edge plus 40 ps of wire. South slice:
       the north slice's 478 ps plus the channel.
   * - ``wb_out``
     - 600 ps
     - 478 ps
     - South slice: 560 ps at the die edge plus 40 ps of wire. North slice:
       the channel plus the south slice's 478 ps.
   * - ``scan_en``, ``scan_in``, ``scan_out`` (func)
     - 500 ps
     - 578 ps
     - The top's budget for other ports. The flows time ``scan_en`` at
       this budget; sign-off's functional mode holds it at 0 (see Scan).
   * - every port in the shift mode
     - 3.0 ns
     - 6.97 ns
     - The top's shift budget.

The writeback hop runs from the register in the band of a north slice, down
half the slice, across the channel and down half the next slice to its
register. The slice keeps 478 ps on each side of the boundary, which leaves
1,111 - 33 - 2 x 478 = 122 ps for the channel wire (5.4 um as built), far more than
it needs. Half a slice is about 77 um of M5 or M6 with no buffer over the
macros, about 30 ps of wire, so 478 ps leaves room for the register's
clock-to-output time and a repeater in a channel.

These are the budgets before any rebudget. Flat timing with extracted
parasitics across both levels checks them in all four placements, and the
slice is closed to one set with no per-instance overrides.

Revised budgets
~~~~~~~~~~~~~~~

The budgets were revised twice. The first was a correction after the first
top placement, on estimated wires. The second is the one rebudget that the
requirements ask for: from flat timing with extracted parasitics across both
levels, after which the slice is closed to the revised set with no
per-instance override.

Correction after the first top placement
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

This correction was made after the first top placement, before the slice
was first closed, and not from flat timing with extracted parasitics. That
placement, on a slice abstract built from the budgets above, showed that they
left the top no room outside the slice: ``scan_en`` at 500 ps is the top's own
port budget, so its buffer tree down the spine had nothing, and the wave and
writeback outputs left the top 20 and 40 ps, less than one port buffer at SS.
The event pulses met the counter increments with 23 ps to spare.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Slice ports (outside delay)
     - Before
     - After
   * - ``scan_en``, ``scan_in``, ``scan_out`` (func)
     - 500 ps
     - 700 ps
   * - ``wave_*`` out, ``wave_ready`` in
     - 470 ps
     - 550 ps
   * - ``wb_in``, ``wb_out``
     - 600 ps
     - 650 ps
   * - ``event_*`` out
     - 600 ps
     - 800 ps

Every other budget was unchanged, every minimum budget was 0 ps, and the
shift mode kept 3.0 ns at every port. Releases 1.0 and 1.1 were built on this
set.

Rebudget from extracted flat timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The rebudget starts from the release 1.1 build (runs/release_1_1.rst): its
final netlists and extracted parasitics, timed flat across both levels with
propagated clocks by scripts/flat_timing.tcl, one session for each mode at SS
and at FF. Each session writes, for every slice pin in every instance, the
arrival and required time of its worst path, counted from that instance's
mean register clock arrival, as the slice's budgets count. The slice alone,
timed on its own final netlist and parasitics by scripts/port_slack.tcl,
gives the delay that its constraints put between an input's budget and the
input's loads: the modelled driving cell and the wire inside. Flat timing
measures past the top's real driver, so that delay is taken off each input's
flat arrival; without it the writeback input budget came out 37 ps too
tight, and the slice alone missed it by 41 ps where flat timing had 58 ps
of slack. scripts/budget_derive.py reduces the sessions to the table
runs/budget_port_times.csv and applies the rule to it.

The rule, for each port group of the slice constraints, in each mode:

- The outside time of an input is the top's data arrival at the pin, less
  the modelled drive. That of an output is what the outside needs of the
  period: for setup, the period less the setup uncertainty less the required
  time at the slice's driver of the pin; for hold, the hold uncertainty less
  the hold required time there.
- The maximum budget is the latest outside time over the group's bits, the
  four instances and both corners, rounded up to 1 ps, plus 30 ps for the
  top.
- The minimum budget is the earliest outside time over the same, rounded
  down to 1 ps, less 10 ps for the top.
- The slice keeps the rest of the period. Its own margins are those of its
  flow's repairs: 10 ps for hold, and 20 and 40 ps in its two setup rounds
  on the routed database.

The margins are on the top's side, since the top is rebuilt on the slice's
new views and its arrivals at the slice pins move with its placement and
repair. 30 ps is the setup margin that the top's own repair rounds keep
(20 ps) with 10 ps more for the change of the slice views under it. 10 ps is
the hold margin of the top's FF hold round, which also covers the gap at
the slice inputs between the views and flat timing (up to 9.4 ps at FF in
release 1.1, runs/view_gap_ff_func.rst).

Decisions by the path, where the rule alone would not serve:

- Both corners. The plan was to take the maximum budgets at SS and the
  minimum budgets at FF. The slice's one set holds at both corners, though,
  and at SS the top's earliest data leads the slice's modelled arrival by
  more than at FF (the modelled drive is slower there): with FF alone, the
  top's side of the writeback input's hold budget read -6 ps at SS. Both
  sides are therefore read at both corners.
- Groups. The groups are those of the functional constraints, with
  ``scan_en`` in a group of its own, and the shift mode takes the same
  groups in place of one budget for every port, so that each budget follows
  its ports' sources in both modes.
- ``scan_en`` and ``scan_out`` have no timed path in the functional mode,
  where sign-off holds ``scan_en`` at 0. They keep 700 ps and 0 ps there.
  The flows leave ``scan_en`` free and time it at 700 ps; in the shift mode
  both follow the rule.
- Negative shares. Against the new set, the release 1.1 slice alone missed
  setup by 3.9 ps at the writeback input, and hold by 39 ps there at FF
  (25 ps at SS), by 13 ps at ``quad_data`` and by 4 to 9 ps at ``scan_in``,
  ``rst_n`` and ``cfg_wave_beats``. These
  are real tightenings: the top's data arrives that late, and that early,
  at those pins. The slice repairs them at their cause: hold buffers at the
  inputs, and on the setup side the path from ``wb_in[256]`` into the
  writeback data clock gate's enable, whose gate is clocked near the tree's
  root. No budget was moved to spare the slice.

Budgets that loosen (the spine inputs by 247 ps, the event outputs by
108 ps) take no area out by hand; the slice's repair keeps what it needs.
The generated parts of the slice constraints (constraints/fsr_slice_func.sdc
and fsr_slice_shift.sdc, between their markers), the port entries of its
sign-off configuration and the table below are written by the script, and
``make budgets-check`` fails when any of them differs from what the rule
gives. The table gives, for each group, the budget before and after, the
instance and port that set it, and in each instance the worst outside time
and the slice's slack against the new budget, as the release 1.1 build stood.

.. include:: budget_revision.rst

Release 1.2 was built on this set and closed at both levels: one clean
``make signoff`` gave SIGNOFF PASS at the slice and the top, with flat
timing met in both modes at SS and FF (runs/release_1_2.rst). Release 1.3,
with spare cells in both levels, kept the set and closed the same way
(runs/release_1_3.rst). The budget table of that run
(runs/flat_budget_table.rst) gives, per port, the flat slack in each
instance beside the slice's slack against its budget and the top's against
its side.

SLVT cells are at most 32% of the cells at every level.


Power grid
----------

Under the workload every macro is active, since one buffer sorts while the
other dispatches. The slice's sign-off run puts a slice at 77.6 mW: the
Liberty power of its cells and macros under the workload's activity, with
1.0 mW added to each node bank so that it counts at least the 3.5 mW that
this specification gives. The node banks draw 8 x 3.55 mW and the tables
8 x 4.97 mW (their Liberty figure, above the 2.0 mW given here), and the
logic about 9.4 mW. Over the 128.736 x 156.6 um outline (20,160
um\ :sup:`2`) that is 3.8 W/mm\ :sup:`2`. The drop analysis takes the supply
at 0.70 V, so a slice draws 111 mA on each rail.

The drops of the two levels add, so the static drop limit of 3% per rail is
split into 0.8% (5.6 mV) inside a slice and 2.2% (15.4 mV) at the top. The
slice grid has M1 and M2 rails, vertical M5 straps that also join the
macros' M4 power pins, and horizontal M6 straps, 0.288 um wide every 5.4
um, that form the slice's power pins (29 a rail).

The top grid is fed from the chip's bump array, one bump per rail every 40
um, each bump feeding a pad-sized area of about 16 x 16 um of the top
straps. The two rails share the bump columns, which run through the middle
of each slice column, and alternate by row 20 um apart. M8 (horizontal)
and M9 (vertical) carry the bump current in straps of 1.6 um every 8 um a
rail, two of each rail under every pad. M7 runs vertically over the whole
die: straps of 0.544 um every 10.8 um outside the slices, where the top
routes signals, and every 2.7 um over the slices, where the top has almost
no signal wiring (the waves leave at the outer edges and the writeback
crosses the channel). 0.544 um is the widest M7 that the kit allows, so the
density over the slices comes from the pitch.

The grid is sized from the current that it carries. At the top the load is
concentrated, since the analysis takes each slice's current at the middle of
each of its M6 pins, 3.8 mA a pin. Half of that flows each way along the pin
(0.288 um of M6, 1.32 ohm/um) to the nearest M7 strap of its rail, which
costs 2.5 mV for every micron of distance. With straps every 10.8 um that
distance reached several microns, and M6 alone took about 2% of the drop.
Straps every 2.7 um with a pair centred on each slice's middle bring it
under 0.4 um, about 1 mV. The rest of the 15.4 mV goes to the path from the
pads: the spreading from each bump into M9 and M8 across its 40 um cell,
about 1% at this load, and under 0.3% for M7 and its vias. The early
analysis of the placed top (the Top static IR drop record) gave these
shares by setting one layer group at a time to no resistance:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Grid at 77.6 mW a slice (placed top)
     - VDD
     - VSS
   * - M7 every 10.8 um, rails' bumps offset diagonally
     - 2.57%
     - 2.03%
   * - the same, M8, M9 and V8 ideal
     - 1.48%
     - 1.50%
   * - the same, M6, M7, V6 and V7 ideal
     - 0.19%
     - 0.18%
   * - M7 every 2.7 um over the slices, centred pairs, shared bump columns
     - 0.87%
     - 1.03%

The top uses M8 and M9 although the top's signals route on M1 to M7. M8 and
M9 carry only the grid from the chip's bumps, which land on M9, so they
form the power interface to the chip and hold no signal.

Spare cells and metal-only changes
----------------------------------

Each level holds groups of spare cells, so that a late change (a wrong term
in a control decision, a missed enable, a counter or status bit, a
register's reset value, a hold or slew fix) can be made in the metal layers
alone once the base layers are made. Every group holds the whole mix below.

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 44

   * - Kind
     - Cell
     - Count
     - Serves
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - a status or counter bit, a pipeline register, a register with a new
       reset value
   * - nand2, nor2
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 1 each
     - a missing or wrong term in a decision, the synchronous reset term in
       front of a spare flop
   * - aoi21, oai21
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
     - an enable or a qualifier added to an existing term
   * - xor2
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - a counter bit, an inverted polarity under control
   * - mux
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - a 2-input multiplexer, with the group's inverter on the select
   * - inv
     - ``INVx2_ASAP7_75t_R``
     - 1
     - an inversion, a select, or a constant 1 from the tie net
   * - buf
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - a hold delay
   * - strongbuf
     - ``BUFx6f_ASAP7_75t_L``
     - 1
     - a slew or long-wire repair
   * - tielo
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - the constant 0 that holds the group's inputs

The flops are the design's own scan flop, since the design resets
synchronously and the kit has no scan flop with a reset pin. A spare flop
that needs a reset takes it through the group's NOR2 or AOI21. The gates
are RVT, which leaks least while they stand idle, and the flops and the
strong buffer are LVT, like the registers and the repair buffers that they
would join. A metal-only change cannot swap a cell's Vt, so a setup fix that
needs speed takes the strong buffer or a second group's cells.

Every input of a group, the flops' ``D``, ``SI`` and ``SE`` included, is
tied to the group's own tie cell through its net ``spare_gNN_low``, and every
output is left open. A spare gate therefore has a constant output that
drives nothing. At the slice a spare flop's ``CLK`` is on the ``clk``
net, so the tree builder hangs it on a leaf like every other register. At
the top the spare flops are hung after the tree (flow/top/spare_clocks.tcl)
on the clock net with the pin nearest to each, among the slice clock trunks
that run down the spine and the leaves of the register tree. On the
register tree as sinks, spare flops along the whole spine stretched that
tree to twice its wire, and the top's scan paths then needed 4,292 hold
buffers after it instead of 1,577. A group more than 30 um from every such
pin is reached through clock buffers (BUFx4f, LVT, named ``clock_spur_N``)
placed every 30 um along the spine from the nearest pin, the last one
beside the group; later groups may start from a spur buffer. Unbuffered, a
92 um branch to the spine's south end gave its flops 99 ps of clock slew at
the typical corner, against the limit of 60. A top spare flop on a trunk or
a spur therefore sees about the clock of the slice that the trunk serves,
plus a spur buffer's delay for each buffer, ahead of the top's registers,
and a change that uses one is timed with that arrival.
Either way a later change rewires only ``D`` and ``QN`` and leaves the
clock as it was signed off. An unclocked spare flop would be a register
without a clock for the timer, and a clock routed to it in metal would be
an unbalanced branch. Its ``D`` comes from a tie cell, so it starts and
ends no timed path. The spare flops are off the scan chains, because their ``SE`` and
``SI`` are tied. The chains, their lengths and their shift timing stay as
signed off, and an unused spare holds nothing that a test could observe. A
change that brings a spare flop into use must put it on a chain in the same
change (``SI`` from a neighbour's ``QN``, ``SE`` on the scan enable net).
The floorplan check and the scan shift simulation count a flop apart from
the chains only while its ``SE`` is on its group's tie net, so once its
``SE`` is moved they hold it to a chain like every other scan flop.

The flow places the groups in the step before legalization
(flow/scripts/spare_cells.tcl), when every logic cell has its place. The
first group goes to the cells farthest from the core's centre, and each next
one to the uncovered cell nearest to a group so far, at the spot within
reach of that cell that covers the most cells not yet covered. Groups are
added until every placed cell is within 28 um of one, which leaves 2 um of
the 30 um limit below for cells that later steps add. At the slice the groups
fall into the logic columns between the memories, along the writeback band,
by the wave port and along the edges where the port buffers sit. At the top
they run along the spine, its south half included, where the south slices'
inputs run, since points along the spine's centre line count as cells. The
top's port buffers are left out there (see below). Each group is laid out
on one to six rows of free sites, at least 3 um from a memory at the slice
and 4 um from a slice at the top, which keeps the lanes of the slice clock
trunks free.

A group is ``FIRM`` from its placement, so detailed placement and every
repair leave its sites to it. The gates and the tie nets are dont_touch
from the start, and the flops once the tree is built, because the tree
builder stops on a dont_touch sink. No repair then sizes, buffers, removes
or swaps a spare. The spares are standard cells like any other, so sign-off
counts them in the cell area and power.

The limits are 1 to 2% of each level's placed standard cells in spares
(fill and taps left out) and no logic cell farther than 30 um from a
complete, unused group. The buffers on a level's ports count in the share,
but the spread limit holds for the logic. Every cell of the top outside its
spine is such a buffer, in strips along the die edges beside the slices,
and groups there hung spare flops on the register tree all round the die,
which overflowed global routing (runs/spares_1_3.rst). At the slice the
port buffers are reached as well. scripts/spare_check.tcl measures both on each
level's final database, with the spare area, and writes each level's list of
groups for the hand-off. The top's edge groups bring its share close to the
upper limit.

A metal-only change may alter Metal1 and every via and metal layer above it,
with their pin and label purposes. It may not alter any layer below Metal1.
By the ASAP7 technology library's layer map those are:

==========  ======  ==========  ======
layer       number  layer       number
==========  ======  ==========  ======
Well        1       LIG         16
fin         2       LISD        17
Gate        7       V0          18
Dummy       8       SDT         88
GCut        10      SLVT        97
Active      11      LVT         98
Nselect     12      SRAMDRC     99
Pselect     13      BOUNDARY    100
SRAMVT      110
==========  ======  ==========  ======

The metal-only change procedure, and the checks that hold those layers and
every instance's master, location and orientation to the base, are given in
the Metal-only ECO document.


Release 1.4, a metal revision
-----------------------------

Release 1.4 is release 1.3 with one function change made in metal. Its base
is release 1.3's routed top, whose base layers already exist, so every
cell, fill cell and pin of that top and its outline stay as they are, and
only metal and vias change. The slice is release 1.3's slice.

The change adds STATUS bits 11 to 8, which keep the history of the quad
FIFOs' full state, and raises the ID's revision byte to 0x02 (Interface
document, section FIFO full history). In the RTL each ``fsr_counters``
instance gains a register ``full_seen``, which is cleared with the slice's
counters and set at every ``clk`` edge at which its FIFO is full, and
``fsr_axi_registers`` returns the four registers in STATUS bits 11 to 8.
The register runs on ``clk`` and not on ``axi_clk``, because a FIFO can be
full for a single ``clk`` cycle between two ``axi_clk`` edges. In release
1.4 the tree's RTL stayed release 1.3's, so that the top flow rebuilt the
base, and the change was a patch that make applied to a copy of the RTL and
the testbench. Release 1.5 folds the change into the tree's RTL and
testbench, and both levels are built from them again.

Change list
~~~~~~~~~~~

The change list, kept as tests/cases/eco_release_1_4.changes, wired spare
cells into the base. It was derived by synthesising the changed RTL with the top's flow settings
and reading, in that netlist and in the base's, the cones of the registers
whose next state differs: the four new ``full_seen`` registers and the AXI
read data register bits 0, 1 and 8 to 11. Every other register keeps its
name and its cone. Each changed cone was then written with the cells of the
spare groups and the nets of the base, and sign-off's equivalence check
proves the result equal to the resynthesised netlist, register by register.
The base's flops drive only ``QN``, so a base net named after a flop output
carries the inverted value (``_02343_`` is ``~read_address[0]``).

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - RTL term
     - Cells
     - Implementation
   * - ``full_seen`` of slice n, its register
     - ``spare_gNN_flop_0``
     - ``D`` from the AOI21 below, ``QN`` is ``~full_seen``
   * - its next state
     - ``spare_gNN_aoi21``, ``spare_gNN_nand2``
     - AOI21 of ``~full_seen``, ``~fifo_full[n]`` (the FIFO flag's own
       ``QN``) and the NAND2 of ``~counter_clear[n]`` and ``core_reset_n``,
       the nets that the slice's counters read
   * - STATUS bit 8+n
     - ``spare_gNN_nor2``, ``spare_gNN_mux``
     - NOR2 of ``~full_seen`` and the inverted status read strobe, ORed by
       the AO22 into the read data register's ``D``
   * - status read strobe
     - ``spare_g15_oai21``, ``spare_g15_strongbuf``
     - ``read_held`` NAND the existing STATUS address decode (the OAI21
       with both A inputs on one net), driven to the four groups by the
       strong buffer
   * - ID bit 1
     - ``spare_g13_mux``
     - the address 0 term ORed into bit 1's read data
   * - ID bit 0
     - ``spare_g13_nor2``
     - the address 1 decode for CONTROL's bit 0, and bit 0's STATUS term
       moved onto the existing STATUS decode

Slices 0 to 3 use groups 04, 00, 08 and 15, and the ID terms group 13.
These five groups lie at the north end of the spine, within about 30 um of
the AXI registers, the FIFO flags and the counter clears, and every one hangs
its flops on a leaf of the register tree (``clknet_leaf_45``, ``_75``,
``_41`` and ``_77`` of ``clk_regs``). The used flops are therefore clocked
like the registers around them and not from a slice trunk, which would run
up to about 290 ps ahead of them. No clock pin had to be moved. The reset
of the new registers is the counters' synchronous reset, taken from the same
``core_reset_n`` and counter clear nets through the NAND2, so a core reset
clears them at edge R+2 with the counters and the AXI reset leaves them
alone.

The change uses 24 spare cells: five each of groups 00, 04 and 08 (a flop,
NAND2, AOI21, NOR2 and AO22), seven of group 15 (the same with its OAI21 and
strong buffer) and two of group 13 (NOR2 and AO22). 216 stay unused, in 15
complete groups and the rest of the five used ones, still 1.19% of the
top's cells. The north end of the spine now has no complete group within
30 um: its farthest logic cell (``u_reset_control.u_core_sync``, by the
reset port) lies 70.5 um from one. A further change there takes the unused
cells of groups 00, 04, 08, 13 and 15 or groups 01 and 10 further south.
Each used group still holds an inverter, a buffer, an XOR2 and a flop,
groups 00, 04, 08 and 13 an OAI21 and a strong buffer as well, and group 13
its NAND2, its AOI21 and both flops.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

The new paths run from ``full_seen`` to the read data register on
``axi_clk``, a single ``clk`` cycle as for the existing STATUS bits, from
the FIFO flags, the counter clears and ``core_reset_n`` to ``full_seen``,
and along the new chain hops. With both ends on register leaves, their
slack is set by logic and wire alone. The metal-only ECO stage times them
on the result of the release 1.4 run (runs/release_1_4.rst; the development
try 4 of runs/metal_1_4.rst gave the same database and figures), in ps:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Endpoints
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``full_seen`` ``D``, functional
     - +613.1
     - +69.6
     - +835.4
     - +24.0
   * - ``full_seen`` ``SI``, shift
     - +9,839
     - +48.8
     - +9,901
     - +20.2
   * - read data bits 8 to 11, functional
     - +407.5
     - +86.4
     - +730.3
     - +54.3
   * - read data bits 0 and 1, functional
     - +610.6
     - +251.6
     - +824.8
     - +124.2

Each figure is the worst over the endpoints of its row. The read data bits
8 to 11 lose about 110 ps of setup against the base, since the AO22 is one
stage more, and gain hold. The stage times the slow and the fast corner;
sign-off times every mode at SS, TT and FF on the whole design, where the
worst slack is that of the base.

Scan
~~~~

Each used flop joins a scan chain of the top, between two flops of its own
leaf: slice 0 after ``u_splitter.input_quad[106]``, slice 1 after
``g_slice_port[3].u_counters.count[155]``, slice 2 after
``u_splitter.input_quad[44]`` and slice 3 after ``u_splitter.input_owner[0]``.
Its ``SI`` takes the net that fed the next flop, its ``QN`` feeds that
flop's ``SI``, and its ``SE`` joins the next flop's scan enable net. Three of
the four hops lie on chain 35 and one on chain 34, so those chains grow from
371 to 374 and from 370 to 371 flops, and chains 32 to 39 hold 2,966 flops
against 2,962. The new registers are controllable and
observable through the chains like every other register, so the new logic
stays within full scan (the project runs no ATPG, so no coverage figure is
given). Because ``SDFHx1`` has
only ``QN``, every flop downstream of an inserted one on its chain shifts
the inverse of what it did before. The scan shift simulation traces the
chains from the final netlist and checks this.


Area recovery
-------------

Release 1.5 takes area out of hold fixing and recovers the setup slack that
the paths do not need, at both levels, and changes no function, constraint,
budget, outline or port. Its breakdown of release 1.4 (runs/breakdown_1_4.rst)
found 1,537 hold cells in the slice and 1,633 of the top's own, every one a
BUFx2 of 0.073 um2, 4.4% of each level's standard-cell area. Half the slice's
sit on ``wb_in``, whose minimum budget carries the top's early arrival, and
81% of the top's behind the rasterizer ports. The hold cells draw 0.7% of the
slice's power and the memories 87%, so power moves little with them.

Hold cells
~~~~~~~~~~

The platform's dont_use list bars every ``xp`` cell, and with them the kit's
hold buffers. The flow frees two of them, in RVT, for hold repair alone
(flow/scripts/hold_cells.tcl). No other repair may use them, since their
weak output (0.67 of a unit drive) would slow any path that needs speed.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Cell
     - Area (um2)
     - FF delay (ps)
     - SS delay (ps)
     - Offered
   * - ``HB4xp67_ASAP7_75t_R``
     - 0.102
     - 40.7
     - 82.9
     - first, where 50 ps of setup slack stay (the slice) or 40 (the top)
   * - ``HB2xp67_ASAP7_75t_R``
     - 0.073
     - 23.7
     - 48.5
     - second, where the setup keep stays
   * - ``BUFx2_ASAP7_75t_R``
     - 0.073
     - 12.8
     - 24.4
     - third, where the setup keep stays; then alone with no setup margin

The delays are the Liberty tables' at a 10 ps input slew, into 1.44 fF.
The resizer pads every endpoint with the one cell that it is offered, so
the passes run one after the other at every hold repair: after the clock
tree, after global routing and in the routed rounds. HB2xp67 costs a BUFx2's
area and delays about as much as two of them at both corners, so on a path
with little setup slack, such as ``wb_in``, it replaces a pair without
costing more setup than the pair did.

In the slice, HB2xp67 and the plain buffers keep 40 ps of setup slack before
routing, the margin of the routed setup rounds, and 25 ps in the routed
rounds, 5 ps above the sign-off floor. A last pass of plain buffers with no
setup margin takes what is left, since hold comes first. A hold cell on a
path under a later setup repair's margin is sized up by it, and the next hold
repair pads the path again.

The resizer leaves each new hold cell on the wire from its driver. On a
``wb_in`` bit an HB4xp67 then drove 30 um of wire to the port buffer beside
the flop, 156 ps at SS against about 80 ps into a light load. The slice's
flow moves each new chain of hold cells beside the loads of its last cell,
and the detailed placement legalizes it, so that the driver drives the wire
as it did before the padding and the hold cells drive short nets. On the
slice's global routes this took the setup TNS at SS from -759 to -17 ps with
the same cells (runs/area_1_5.rst). The top's hold cells stay where the
resizer puts them; the move was not tried there.

Every setup repair after the first hold repair removes no buffer. One
that removed a hold cell reopened the hold miss that it closed, and the
last hold round padded the path again with more cells.

The top's hold repair after the tree times the fast corner alone, since
with both corners loaded the generated ``axi_clk`` takes the slow corner's
latency at the fast corner too. It offers the hold buffers though it can't
see setup at SS, and the routed rounds at SS size up those that setup
can't take. The routed rounds that load the fast corner alone offer plain
buffers only.

Slack recovery and the guard band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A last round on each routed level, with the wires extracted, downsizes cells
and swaps them to a higher threshold voltage where setup has slack to spare
(``repair_timing -recover_power``, flow/scripts/recover_slack.tcl). The
resizer slows each path down to about zero slack and takes no setup margin,
so the round raises the setup uncertainty by the guard band while it runs.
Port buffers, whose delays the port budgets were set with, clock cells,
spares and hold cells are held. A swap between threshold voltages keeps a
cell's layout and pins, so its nets keep their wires, and only the nets of
resized cells are routed again. The resizer's recovery does not keep the
slew limit: on a trial slice it left 980 pins over it, and buffering those
nets put back more area than the recovery had taken out (13 um2 and 79
buffers at the top of the first release 1.5 run). The round therefore gives
the driver of each pin over the limit, and the drivers of that driver's
inputs, their masters from before the recovery, up to four passes, before
slew and capacitance are mended and setup is repaired to the guard band. Hold is padded again after the recovery, in the same round
at the slice and in a round of its own at FF at the top.

The guard band is part of this specification. Sign-off setup at SS stays at
least +20 ps at each level, and flat functional setup at SS at least +15 ps.
The recovery keeps 25 ps, 5 ps above the level's floor, for the nets that
are routed again after it. Hold is met at every corner in both modes with
the flow's margins as they are (10 ps in the slice, 15 ps at the top after
the tree).

Tie cells
~~~~~~~~~

The floorplan's tie repair gives every constant pin a tie cell of its own.
In release 1.4's slice 804 tie cells held 35.2 um2, and 792 of them each
drove one memory pin: the unused write-data and mask bits of the eight
register files and the twelve unused data bits of the eight RAMs.
A tie output has no timing, and the kit's tie cells have no load limit, so
before global placement the slice's flow merges the tie cells of one memory
and one polarity into one (flow/scripts/tie_share.tcl): 24 tie cells then
drive the memories' constant pins, and global placement puts each beside
its memory's pin column. Tie cells that drive a port, a standard cell or
pins of more than one instance stay as they are; the spares' ties are
already shared within each group. The top has 16 tie cells and is not
changed.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.5
   * - hold cells, slice
     - 1,537
     - at most 922 (60%)
   * - hold cells, top's own
     - 1,633
     - at most 979 (60%)
   * - slice standard-cell area (sign-off ``cell_area_um2``)
     - 2,567.4 um2
     - at most 2,516 um2
   * - top standard-cell area
     - 2,690.2 um2
     - at most 2,650 um2
   * - slice power on the workload (sign-off ``power_mw``)
     - 78.268 mW on this testbench
     - below release 1.4's
   * - top power on the workload
     - 322.70 mW
     - below release 1.4's
   * - setup at SS, sign-off; flat SS functional
     - +38.8 and +46.4 ps; +26.3 ps
     - at least +20 ps at each level; at least +15 ps flat

The area and power targets are ``[[goal]]`` entries of each level's own
sign-off configuration, so that sign-off judges them. The hold-cell counts
are the breakdown's (``make cell-breakdown``).

Protocol models
---------------

The append and dispatch pipelines are model-checked in Murphi before their
RTL is written, at the smallest size at which requests collide: one bank, two
pixels, six nodes and both buffers, with only the forwarding, sealing,
hand-off and in-flight rules above. The Protocol models document gives the
models, what they check and what they leave out. Every counterexample found
is a case of the ``+test=hazard`` bench run.


Verification
------------

A transaction-level reference model and the self-checking testbench of
``fsr_top`` are written from the Interface document by an author other than
the RTL's. The slices are tested where they stand in the top. Each run
is selected by its plusargs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Checks
   * - ``+test=smoke``
     - A few bins through every slice.
   * - ``+test=workload``
     - Equal bins of 192 quads at one quad per slice per beat. Prints
       ``FIGURE fragments_per_cycle``, which must reach 15.2.
   * - ``+test=random +seed=1``, ``+seed=2``
     - Random traffic, rasterizer gaps and ``wave_ready``.
   * - ``+test=hazard``
     - One pixel in consecutive quads, two and three apart, first fragments,
       the model counterexamples, and a pixel with two fragments popped in
       the last beat of a wave, which the next wave must hold.
   * - ``+test=capacity``
     - Four full layers in one pass, a fifth that closes full, and a split
       bin with one ``wave_bin_last``.
   * - ``+test=handoff``
     - A last-flagged quad on an occupied and on a new pixel with the
       dispatch engine idle.
   * - ``+test=empty``
     - Empty bins and quads without coverage.
   * - ``+test=core_reset``
     - The core reset alone in mid-traffic, and a beat in the first cycle
       after it.
   * - ``+test=axi_reset``
     - The AXI reset alone in mid-traffic, and a request in the first cycle
       after it.
   * - ``+test=axi``
     - Registers, strobes, unmapped addresses, a read and a write on one
       edge, and a clear meeting an increment.
   * - ``+test=writeback``
     - Two-edge latency of both buses, through a core reset.

Every run also checks the wave rules of the Interface document on each wave
port, the short-wave rule among them: the wave after a short wave holds only
pixels of that wave.

The project's own scripts add a scan shift simulation through every chain, a
short four-state simulation in which no control output is unknown after
reset, a ready rule simulation and flat timing across both levels. The ready
rule simulation drives the rasterizer port of the RTL with directed and random
beats, a stopped slice and a core reset, predicts ``rast_ready`` in every cycle
from a model of the waiting beat, the splitter's remaining lanes and each FIFO
(Interface document, section Rasterizer port), and compares every quad that a
slice takes with the head of that slice's model FIFO. It fails unless each
case of the rule was reached, ready held low and ready kept high with a lane
held back among them.

The testbench has these known gaps. It does not compare ``rast_ready`` with
the rasterizer port rule, so a ready that falls in a cycle in which the rule
keeps it high passes every run; the ready rule simulation catches that on the
RTL only, and is not run on the netlists. The directed short-wave case expects the
lowest-numbered pick of the Dispatch pipeline, which the Interface document
leaves free. Waves of a pass that opened within a few cycles of a CONTROL
write are checked against the smallest beat limit the pass could have taken,
so a wave whose length lies between the two limits is not checked as short.
A run prints its first 40 errors only. No run measures the cost of a short
wave that waits for a pixel in flight, since the workload has no short wave
inside a pass.
