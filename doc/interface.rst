Interface
=========

Alabaster-FSR sorts the quads of the rasterizer into per-pixel fragment
lists, one 16x16-pixel tile bin at a time, and sends every bin to its shader
cluster as waves of fragments. The top, ``fsr_top``, takes up to four quads
per cycle and routes each quad to the slice that owns its bin. Each of the
four slices (``fsr_slice``) sends its waves on its own port. The top also
carries the GPU's tile-buffer writeback bus through the two slices of each
column, and it holds the configuration and the event counters behind an
AXI4-Lite port.

Cycle counts in this document refer to rising edges of ``clk`` unless they
name ``axi_clk``. Bit ranges are written MSB first.


Top ports
---------

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.111 ns (900 MHz) in the functional mode and 10 ns in
       the scan shift mode.
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low. See `Resets`_.
   * - ``axi_clk_en``
     - in
     - 1
     - ``clk``
     - Phase of the 450 MHz AXI clock. See `Clocks`_.
   * - ``s_axi_aresetn``
     - in
     - 1
     - asynchronous
     - AXI reset, active low. See `Resets`_.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, and the test enable of every clock gate. Held low
       in the functional mode.
   * - ``test_mode``
     - in
     - 1
     - static
     - Set to 1 for scan. The raw reset ports then replace the outputs of
       both reset synchronizers. Held low in the functional mode.
   * - ``scan_in[39:0]``
     - in
     - 40
     - ``clk``
     - Scan chain inputs. See `Scan`_.
   * - ``scan_out[39:0]``
     - out
     - 40
     - ``clk``
     - Scan chain outputs. See `Scan`_.

Rasterizer
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rast_valid``
     - in
     - 1
     - ``clk``
     - A beat is offered.
   * - ``rast_ready``
     - out
     - 1
     - ``clk``
     - The top takes the offered beat at the next edge. Driven from a
       register.
   * - ``rast_lane_valid[3:0]``
     - in
     - 4
     - ``clk``
     - Bit n is set when lane n carries a quad.
   * - ``rast_last[3:0]``
     - in
     - 4
     - ``clk``
     - Bit n marks lane n's quad as the last quad of its bin on its owner
       slice. Ignored for a lane that carries no quad.
   * - ``rast_quad[287:0]``
     - in
     - 288
     - ``clk``
     - Lane n in bits 72n+71 to 72n, in the quad format.

AXI4-Lite
~~~~~~~~~

Every AXI port is timed on ``axi_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - Write address handshake.
   * - ``s_axi_awaddr[11:0]``
     - in
     - 12
     - Write byte address. Bits 1 and 0 are ignored.
   * - ``s_axi_awprot[2:0]``
     - in
     - 3
     - Ignored.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - Write data handshake.
   * - ``s_axi_wdata[31:0]``
     - in
     - 32
     - Write data.
   * - ``s_axi_wstrb[3:0]``
     - in
     - 4
     - Byte strobes. Only bit 0 is used, see `Register map`_.
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - Write response handshake.
   * - ``s_axi_bresp[1:0]``
     - out
     - 2
     - OKAY (``2'b00``) or SLVERR (``2'b10``).
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - Read address handshake.
   * - ``s_axi_araddr[11:0]``
     - in
     - 12
     - Read byte address. Bits 1 and 0 are ignored.
   * - ``s_axi_arprot[2:0]``
     - in
     - 3
     - Ignored.
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - Read data handshake.
   * - ``s_axi_rdata[31:0]``
     - out
     - 32
     - Read data.
   * - ``s_axi_rresp[1:0]``
     - out
     - 2
     - OKAY (``2'b00``) or SLVERR (``2'b10``).

Wave outputs
~~~~~~~~~~~~

Wave port n belongs to slice n and to shader cluster n. The slices are
``u_slice_nw`` (0), ``u_slice_ne`` (1), ``u_slice_sw`` (2) and
``u_slice_se`` (3).

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``waveN_valid``
     - out
     - 1
     - ``clk``
     - A beat is offered.
   * - ``waveN_ready``
     - in
     - 1
     - ``clk``
     - The shader cluster takes the beat at the next edge.
   * - ``waveN_data[211:0]``
     - out
     - 212
     - ``clk``
     - Four fragment lanes in the wave beat format.
   * - ``waveN_bin[9:0]``
     - out
     - 10
     - ``clk``
     - Bin of the beat, ``{bin_y, bin_x}``.
   * - ``waveN_last``
     - out
     - 1
     - ``clk``
     - Last beat of a wave.
   * - ``waveN_bin_last``
     - out
     - 1
     - ``clk``
     - Last beat of a bin.

Writeback
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``wb_west_in[256:0]``
     - in
     - 257
     - ``clk``
     - West column bus from the shader clusters. Bit 256 is the valid bit.
   * - ``wb_east_in[256:0]``
     - in
     - 257
     - ``clk``
     - East column bus from the shader clusters.
   * - ``wb_west_out[256:0]``
     - out
     - 257
     - ``clk``
     - West column bus to the L2 interface.
   * - ``wb_east_out[256:0]``
     - out
     - 257
     - ``clk``
     - East column bus to the L2 interface.


Clocks
------

``clk`` runs at 1.111 ns. ``axi_clk`` is ``clk`` through one clock gate
whose enable is ``axi_clk_en``, so ``axi_clk`` has a rising edge at exactly
those ``clk`` edges that end a cycle in which ``axi_clk_en`` is high. You must
drive ``axi_clk_en`` high in every other cycle, starting before any reset is
released and never stopping, so that ``axi_clk`` runs at 2.222 ns. The AXI
master outside uses the same edges. It changes its outputs only after an
``axi_clk`` edge, and every AXI output of the top changes only at an
``axi_clk`` edge. Both clocks run throughout both resets.


Formats
-------

Quad
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 71:62
     - ``bin_id``
     - ``{bin_y[4:0], bin_x[4:0]}``, the 16x16-pixel bin.
   * - 61:59
     - ``quad_y``
     - Quad row in the bin.
   * - 58:56
     - ``quad_x``
     - Quad column in the bin.
   * - 55:40
     - ``coverage``
     - Four samples for each of the four pixels, pixel p in bits 4p+3 to 4p.
   * - 39:16
     - ``prim_id``
     - Primitive ID.
   * - 15:0
     - ``attr_index``
     - Attribute index.

Pixel p of a quad (p = 0 to 3) sits at ``{dy, dx} = {p[1], p[0]}``. Its
position in the bin is ``pixel_y = {quad_y, dy}`` and ``pixel_x = {quad_x,
dx}``. The pixel is covered, and is a fragment, when its four coverage bits
are not all zero. Its node bank is p, and its index in the bank is ``{quad_y,
quad_x}``. The four pixels of a quad therefore always fall in four
different banks, and each bank holds 64 pixels of a bin.

The owner slice of a bin is ``{bin_y[0], bin_x[0]}``, so slice 0 owns the
bins with even ``bin_y`` and even ``bin_x``.

FIFO entry
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 72
     - ``last``
     - The quad's ``rast_last`` bit.
   * - 71:0
     - ``quad``
     - The quad.

Node word
~~~~~~~~~

One word per node of a 256x64 node bank.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 63:40
     - ``prim_id``
     - Primitive ID of the fragment.
   * - 39:24
     - ``attr_index``
     - Attribute index of the fragment.
   * - 23:20
     - ``coverage``
     - The pixel's four coverage bits.
   * - 19:12
     - ``next``
     - Node that follows in the pixel's list (pre-allocated).
   * - 11:0
     -
     - Written as zero.

Table word
~~~~~~~~~~

One word per pixel of a bank in a 64x64 pixel table. Fields are written under
the table's bit mask.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 63:56
     - ``head``
     - First node of the pixel's list.
   * - 55:48
     - ``tail``
     - Node that the next fragment of the pixel is written into.
   * - 47:39
     - ``count``
     - Fragments in the list, 0 to 256.
   * - 38:0
     -
     - Written as zero.

Wave beat
~~~~~~~~~

A beat carries four lanes. Lane b sits in bits 53b+52 to 53b of
``waveN_data`` and carries only pixels of bank b, so ``{pixel_y[0],
pixel_x[0]}`` of a valid lane b equals b.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Lane bits
     - Field
     - Meaning
   * - 52
     - ``valid``
     - The lane carries a fragment.
   * - 51:48
     - ``pixel_y``
     - Pixel row in the bin.
   * - 47:44
     - ``pixel_x``
     - Pixel column in the bin.
   * - 43:40
     - ``coverage``
     - The pixel's four coverage bits from the quad.
   * - 39:24
     - ``attr_index``
     - Attribute index from the quad.
   * - 23:0
     - ``prim_id``
     - Primitive ID from the quad.

Every bit of an invalid lane is zero.

Writeback beat
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 256
     - ``valid``
     - The beat carries data.
   * - 255:0
     - ``data``
     - Tile-buffer data, passed through unchanged.


Rasterizer port
---------------

A beat is transferred at a ``clk`` edge at which ``rast_valid`` and
``rast_ready`` are both high. The top needs no hold rule from the rasterizer,
because only transferred beats count. A transferred beat with no lane valid
carries nothing, and it waits only in the cycle after its transfer. Each slice
takes its lanes in lane order. A lane whose FIFO is full holds back only the
later lanes for the same slice. The order of the quads that one slice receives
is therefore beat order and, within a beat, lane order. Lane 0 is the oldest.
This is the primitive order that the slice keeps per pixel.

Each slice's FIFO holds ``QUAD_FIFO_DEPTH`` quads (5 as built), counting the
entry at its output. The top holds up to two beats in front of the FIFOs: the
splitter's beat and one waiting beat. At each edge the splitter writes the
oldest remaining lane of each slice into that slice's FIFO unless the FIFO is
full. The waiting beat moves up at the edge at which the splitter's last lane
goes, or at the next edge if the splitter has no lane left. ``rast_ready`` is
high in the cycle after edge E unless, after E, a beat waits and some
remaining lane of the splitter's beat cannot go at E+1, because an older
remaining lane of that beat is for the same slice or because its FIFO would
hold ``QUAD_FIFO_DEPTH`` quads after E without counting the quad that its
slice took at E. While a FIFO is full the top still holds two beats at most,
so at most eight quads for a stopped slice wait in front of its FIFO.

A quad whose coverage is all zero appends no fragment, but it still counts as
a quad, carries its bin and its last flag, and can open or close a pass.


Wave ports
----------

Beats
~~~~~

A beat is transferred at a ``clk`` edge at which ``waveN_valid`` and
``waveN_ready`` are both high. Once ``waveN_valid`` is high it stays high,
with ``waveN_data``, ``waveN_bin``, ``waveN_last`` and ``waveN_bin_last``
unchanged, until the beat is transferred. A core reset is the only exception
(see `Resets`_). ``waveN_ready`` can fall in any cycle and no beat is lost.
``waveN_data`` and ``waveN_bin`` carry no meaning while ``waveN_valid`` is
low.

Every fragment, that is every covered pixel of every quad taken, leaves the
top exactly once, in a lane of a beat on the port of the slice that owns its
bin. Its lane holds its ``pixel_y``, ``pixel_x``, coverage, ``attr_index``
and ``prim_id``, and the beat's ``waveN_bin`` is the fragment's bin.
Fragments of one pixel of one bin leave in arrival order. The order of
fragments of different pixels is free, and so is their placement in beats,
within the rules below. The lanes of a beat are independent, so a beat may
have any mix of valid and invalid lanes.

Passes and bins
~~~~~~~~~~~~~~~

A slice sorts its quads in passes. A pass is a run of consecutive quads of
one bin on the slice, and it closes on one of three events:

* A quad with the last flag closes the pass, and that quad belongs to it.
* A quad of another bin closes the pass and opens the next one.
* A quad that does not fit (see `Capacity`_) closes the pass full and opens
  the next one, which continues the same bin.

A bin, as the shader sees it, is the run of passes that ends with a pass
closed by a last flag or by a change of bin. If the rasterizer sends quads of
a bin again after that, they form a new bin with the same ``bin_id``.
Likewise, if quads of bins X, Y and X arrive at one slice in that order, they
make three bins. A pass stays open until one of the three events happens, so
its fragments wait in the slice until then.

The beats of one pass all carry that pass's bin on ``waveN_bin``. Passes of
one slice leave in order, every beat of a pass before any beat of the next.
The last beat of every pass has ``waveN_last`` set. It also has
``waveN_bin_last`` set when the pass closed on a last flag or on a change of
bin, and not when the pass closed full. ``waveN_bin_last`` is therefore set
exactly once per bin, on its final beat.

A pass that holds no fragment, because none of its quads had coverage, sends
exactly one beat. The beat has every lane invalid (``waveN_data`` all zero),
``waveN_last`` and ``waveN_bin_last`` set, and ``waveN_bin`` equal to the
pass's bin. No other beat ever has all lanes invalid. A pass that closed full
always holds fragments, and the pass that continues it always holds the
fragments of the quad that did not fit.

Waves
~~~~~

A wave is a run of beats of one pass that ends with a beat that has
``waveN_last`` set. A wave never spans two passes. It holds at most
``wave_beats`` + 1 beats, where ``wave_beats`` is the value of the CONTROL
register that the pass took when it opened, and it never holds two fragments
of one pixel. A pixel whose fragment left in one wave may appear again in any
later wave. A wave that ends before ``wave_beats`` + 1 beats and before the
end of its pass leaves no fragment of a pixel outside it, so every pixel of
the next wave was in that wave. Beyond these rules the grouping of fragments
into beats and waves, and any gap between beats, is free.

A pass takes the value of ``wave_beats`` when it opens inside the slice,
which you cannot see at the ports. A pass opens when its first quad enters the
slice, which can be any time before its first beat while its FIFO is backed
up, so it uses a value that CONTROL held from 4 cycles before its first quad
was transferred up to its first beat. CONTROL changes at the edge at which a
write to it takes effect and at the first edge of an AXI reset that restores
it (edge A+1 in `Resets`_).

Capacity
~~~~~~~~

Each bank of a pass has 256 nodes. The pass keeps, per bank, a count of free
nodes that starts at 256, and per pixel a valid and a sealed flag that start
cleared. A covered pixel of a quad finds a slot as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Pixel state
     - Free nodes in its bank
     - Outcome
   * - no fragment yet
     - 2 or more
     - Takes 2 nodes (its node and the pre-allocated next).
   * - no fragment yet
     - exactly 1
     - Takes that node and is sealed.
   * - no fragment yet
     - 0
     - No slot.
   * - has fragments, not sealed
     - 1 or more
     - Takes 1 node (its new next).
   * - has fragments, not sealed
     - 0
     - Uses its pre-allocated node and is sealed.
   * - sealed
     - any
     - No slot.

A quad appends all its covered pixels or none. If any covered pixel has no
slot, the pass closes full before the quad, and the quad opens the next pass
of the same bin. So four full-coverage layers of a bin (256 quads, every
pixel covered four times, 1,024 fragments) fit one pass exactly, and the
first quad of a fifth layer closes the pass full. A pixel holds at most 256
fragments in one pass.

Throughput
~~~~~~~~~~

The workload sends, to each slice in every beat, one full-coverage quad, in
bins of 192 quads (three layers, quad positions in order), at least 16 bins
per slice, with every ``waveN_ready`` high. Over that run the top must take
at least 15.2 fragments per cycle at the rasterizer port, counted as the
fragments taken divided by the cycles from the edge of the first transfer to
the edge of the last, both included.

When you stop offering beats and hold every ``waveN_ready`` high, every
closed pass has sent all its beats within 4,096 cycles. The last pass of a
slice closes only on a last flag, so its beats leave only once a quad with
the last flag has been transferred for it.


Writeback bus
-------------

The west bus runs ``wb_west_in`` to ``u_slice_nw`` to ``u_slice_sw`` to
``wb_west_out``, and the east bus ``wb_east_in`` to ``u_slice_ne`` to
``u_slice_se`` to ``wb_east_out``. The bus has no ready and is never held.
The value that ``wb_west_in`` holds at edge E is driven on ``wb_west_out``
from edge E+1, so a receiver samples at edge E+2 what the top sampled at edge
E. The east bus is the same.

The valid bit passes at every edge. The 256 data bits pass only with a valid
bit of 1, so while valid is 0 the data bits at the output hold the last
valid beat. Before the first valid beat has passed, the data bits are
unknown. When the input valid bit is known at edges E and E+1, the output
valid bit is known from edge E+1. No reset touches the bus.


AXI4-Lite port
--------------

Transfers
~~~~~~~~~

A transfer on an AXI channel takes place at an ``axi_clk`` edge at which its
valid and ready are both high. ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid`` and the data and
response outputs are driven from registers.

AW and W can arrive in either order or together. The slave holds one write
address and one write data at a time. ``s_axi_awready`` is high while the
slave holds no write address and no write response is waiting, and
``s_axi_wready`` likewise for write data. Once it holds both, the write takes
effect at the next ``axi_clk`` edge, and ``s_axi_bvalid`` rises at that
edge and stays high until the response is transferred.

``s_axi_arready`` is high while the slave holds no read address and no read
response is waiting. A read address accepted at ``axi_clk`` edge E is
answered at edge E+1, when ``s_axi_rvalid`` rises, with the value that the
register held just before edge E+1. ``s_axi_rvalid`` stays high until the
response is transferred. Reads and writes proceed independently of each
other.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide. Bits not listed read as 0.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 16 42

   * - Offset
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4653_5202
     - [31:0] identification, constant. Bits 7:0 are the revision.
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_0007 (AXI reset)
     - [2:0] ``wave_beats``, beats per wave less one.
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0000 (core reset)
     - Bit 8+n is set once quad FIFO n has been full, see `FIFO full
       history`_. Bit 4+n is set while quad FIFO n is full, bit n while it
       is not empty.
   * - 0x00C
     - COUNTER_CLEAR
     - WO
     - reads 0
     - [3:0] a 1 in bit n clears the six counters of slice n and STATUS
       bit 8+n.
   * - 0x100 + 0x20n + 4k
     - counter k of slice n
     - RO
     - 0 (core reset)
     - [31:0] count, wraps to 0. Counters k = 0 to 5 are listed below.
       k = 6 and 7 read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - k
     - Slice n counts
   * - 0
     - Quads taken by the slice, with or without coverage.
   * - 1
     - Fragments sent, that is valid lanes of the beats transferred on
       wave port n.
   * - 2
     - Waves, that is beats with ``waveN_last`` transferred on wave port n
       (the beat of an empty pass included).
   * - 3
     - Passes closed, for any reason.
   * - 4
     - Passes closed full.
   * - 5
     - Stall cycles, in which FIFO n offers a quad and the slice does not
       take it.

A write to CONTROL or COUNTER_CLEAR changes the register only when
``s_axi_wstrb[0]`` is 1. The other strobe bits are ignored. A write with
``s_axi_wstrb[0]`` at 0 to a mapped offset changes nothing and still gets
OKAY. A write to ID, STATUS or a counter (k = 0 to 7) is ignored and gets
OKAY. A read of COUNTER_CLEAR returns 0 with OKAY.

Every mapped offset is listed above, the counters filling 0x100 to 0x17F. A
read of any other address returns 0 with SLVERR. A write to any other
address is ignored and gets SLVERR whatever its strobes.

Counters
~~~~~~~~

A beat transferred on wave port n at edge T is added to counters 1 and 2 of
slice n at edge T+1. Counters 0, 3 and 4 count events inside the slice, so
compare them with a reference once the sorter is idle. The sorter is idle
when you offer no more beats and every pass closed by the quads transferred
so far has sent all its beats. A pass left open does not prevent it, and its
quads are counted. Let X be the later of the edges of the last transfer on the
rasterizer port and of the last beat transferred on a wave port. From edge
X + ``QUAD_FIFO_DEPTH`` + 11 on (X+16 as built), counters 0, 3 and 4 of every
slice hold the exact counts. The bound comes from the open pass: while both
bin buffers hold closed passes, its quads wait in the FIFO and in the two
beats in front of it, up to ``QUAD_FIFO_DEPTH`` + 8 quads, and the slice
takes them at one quad per cycle only once a buffer frees, which can be as
late as X.

Counter 5 depends on the slice's internal timing. It never exceeds the cycles
since its last clear, and it stays unchanged while FIFO n is empty.

A write to COUNTER_CLEAR that takes effect at edge W holds the selected
counters at zero at edges W+1 and W+2. An event that would be added at either
of those edges is lost, because the clear wins over the increment. Counting
resumes at edge W+3. So after the clear, counters 1 and 2 hold exactly the
beats transferred at edge W+2 or later.

FIFO full history
~~~~~~~~~~~~~~~~~

STATUS bit 4+n shows quad FIFO n full only while it is full, so a read now
and then can miss a FIFO that filled between reads. STATUS bit 8+n keeps
that history. Quad FIFO n is full at ``clk`` edge T when it holds
``QUAD_FIFO_DEPTH`` quads in the cycle that ends at T, which is when a read
answered at T would return bit 4+n as 1. Bit 8+n is then 1 from edge T on,
so every read answered at edge T+1 or later returns it as 1, and it stays
1 until it is cleared.

A write to COUNTER_CLEAR with bit n set clears bit 8+n with the counters'
timing. If the write takes effect at edge W, the bit is 0 after edges W+1
and W+2, whatever the FIFO holds. A FIFO full at either of those edges
sets nothing, because the clear wins. From edge W+3 on the bit is set
again by a full FIFO, so a FIFO that stays full across the clear reads 1
again after W+3, and one that is full only at W+1 or W+2 reads 0. A clear
of another slice leaves the bit as it is.

A core reset clears bit 8+n with the rest of STATUS at edge R+2, so a read
answered at R+3 or later returns 0. The AXI reset leaves it as it is.


Resets
------

Core reset
~~~~~~~~~~

Let R be the first ``clk`` edge at which ``rst_n`` is sampled low, and D the
first edge at which it is sampled high again. ``rst_n`` must be low at two
edges at least (D is R+2 or later).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - What you see
   * - R+1
     - The last edge at which a beat can be transferred on the rasterizer
       port or a wave port. From this edge on, ``rast_ready`` and every
       ``waveN_valid`` are low, even where a beat was offered and not yet
       taken.
   * - R+2
     - The FIFOs, the slices and the counters take their reset state, so
       every read of a counter or of STATUS answered after this edge
       returns 0, the full history bits 11 to 8 included.
   * - D+3
     - The last edge in reset. After it ``rast_ready`` is high, so a beat
       offered in the first cycle after the reset is taken at D+4.

The core reset drops every quad and every fragment that has not been
transferred on a wave port by edge R+1. A bin cut by the reset never sends its
``waveN_bin_last``. After the reset the sorter starts empty, as after
power-up, and the first quad taken opens a new pass. The core reset never
touches the writeback bus, the AXI slave or CONTROL, and AXI transfers go on
throughout it.

AXI reset
~~~~~~~~~

Let A be the first ``axi_clk`` edge at which ``s_axi_aresetn`` is sampled
low, and B the first ``axi_clk`` edge at which it is sampled high again.
``s_axi_aresetn`` must be low at two ``axi_clk`` edges at least.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - ``axi_clk`` edge
     - What you see
   * - A
     - The last edge at which an AXI transfer can take place. From this edge
       on, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` are low.
   * - A+1
     - The slave drops any held address, data and response, and CONTROL
       returns to 7.
   * - B+2
     - The last edge in reset. After it ``s_axi_awready``, ``s_axi_wready``
       and ``s_axi_arready`` are high, so a request offered in the first
       cycle after the reset is accepted at B+3.

A response that has not been transferred by edge A is never sent. A write
whose response is lost in this way may or may not have taken effect. The AXI
reset never touches the counters, STATUS (its full history bits
included), the FIFOs, the slices or the writeback bus, and quads and waves go on throughout it. Passes already open
keep their ``wave_beats``.

Outputs after reset
~~~~~~~~~~~~~~~~~~~

``rast_ready``, every ``waveN_valid``, ``waveN_last`` and
``waveN_bin_last`` are known from edge R+2 of the first core reset on.
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` are known from ``axi_clk`` edge A+1 of the first AXI reset
on. Data and
response outputs may be unknown while their valid is low. The writeback
outputs follow the rule in `Writeback bus`_.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - One pixel in consecutive quads of a slice, or two or three quads
       apart, or in two lanes of one beat
     - Every fragment is appended, and the fragments leave in arrival order.
   * - Several lanes of one beat for one slice
     - Written into the FIFO one per cycle in lane order, while the next beat
       waits, see `Rasterizer port`_.
   * - A pixel's fragment leaves in one wave while the pixel has more
       fragments
     - The next fragment leaves in a later wave, never in the same one.
   * - Quads of a bin arrive while an earlier pass of that bin is being sent
     - They go to the other buffer, and their beats follow the earlier pass's
       beats on the same port.
   * - A quad that does not fit, and carries the last flag
     - It closes the pass full, opens the next pass, and that pass closes
       with it, ending with ``waveN_bin_last``.
   * - ``waveN_ready`` held low
     - The slice stops, its FIFO fills and ``rast_ready`` falls. Nothing is
       lost. The other slices go on until the splitter's beat holds a lane
       for the full FIFO, and then take only that beat's lanes.
   * - AXI read and write of one register, accepted at one edge
     - The read returns the value before the write.
   * - AXI read accepted at a later edge than the write's last channel
     - The read returns the written value.
   * - COUNTER_CLEAR meets a counter increment
     - The clear wins, see `Counters`_.
   * - COUNTER_CLEAR meets a core reset
     - The counters and STATUS bits 11 to 8 are zero either way.
   * - COUNTER_CLEAR of slice n meets a full FIFO n
     - The clear wins at edges W+1 and W+2, and a FIFO still full at W+3
       sets STATUS bit 8+n again, see `FIFO full history`_.
   * - CONTROL is written while passes are open
     - Open passes keep their value, see `Waves`_.
   * - Write to an unmapped address, or read of one
     - Ignored with SLVERR, or 0 with SLVERR.
   * - Write with ``s_axi_wstrb[0]`` at 0 to a mapped offset
     - No effect, OKAY.
   * - Core reset in mid-traffic
     - See `Core reset`_. The AXI port and the writeback bus are unaffected.
   * - AXI reset in mid-traffic
     - See `AXI reset`_. Quads, waves and the writeback bus are unaffected.
   * - Writeback beat during a core or AXI reset
     - Passes with the usual two-edge latency.


Scan
----

``scan_in`` and ``scan_out`` carry 40 chains of at most 500 flops. Bits
8n+7 to 8n are the chains of slice n, and bits 39 to 32 are the top's own.
The chains are stitched after synthesis, so in the RTL every ``scan_out`` bit
is 0. In the functional mode hold ``scan_en``, ``test_mode`` and every
``scan_in`` bit low. In a netlist each ``scan_out`` is the last flop of its
chain gated by ``scan_en``, so it reads 0 in the functional mode. Shift at
10 ns with ``scan_en`` and ``test_mode`` high.


Slice ports
-----------

The slice is hardened, and the top connects it as below. Every slice port is
timed on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Core reset from the top's reset register, active low, synchronous.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and clock-gate test enable.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8, 8
     - The slice's eight scan chains.
   * - ``quad_valid``, ``quad_ready``
     - in, out
     - 1, 1
     - Quad handshake. ``quad_ready`` is driven from a register.
   * - ``quad_data[71:0]``
     - in
     - 72
     - Quad, from the registered output of the slice's FIFO.
   * - ``quad_last``
     - in
     - 1
     - The quad's last flag.
   * - ``cfg_wave_beats[2:0]``
     - in
     - 3
     - CONTROL ``wave_beats``, taken by a pass when it opens.
   * - ``event_quad``
     - out
     - 1
     - Pulse for a quad taken on the quad port.
   * - ``event_fragments[2:0]``
     - out
     - 3
     - Valid lanes of a beat transferred on the wave port, 0 to 4.
   * - ``event_wave``
     - out
     - 1
     - Pulse for a beat with ``wave_last`` transferred.
   * - ``event_bin``
     - out
     - 1
     - Pulse for a pass that closes, for any reason.
   * - ``event_bin_full``
     - out
     - 1
     - Pulse, together with ``event_bin``, for a pass that closes full.
   * - ``wave_valid``, ``wave_ready``
     - out, in
     - 1, 1
     - Wave handshake, connected to the top's wave port n.
   * - ``wave_data[211:0]``, ``wave_bin[9:0]``, ``wave_last``,
       ``wave_bin_last``
     - out
     - 212, 10, 1, 1
     - Beat, as at the top's wave port n.
   * - ``wb_in[256:0]``
     - in
     - 257
     - Writeback bus into the slice.
   * - ``wb_out[256:0]``
     - out
     - 257
     - Writeback bus out of the slice, one edge after ``wb_in``.

Every event output is a pulse of one cycle, driven from a register, in the
cycle after the edge of its event, and the top adds it to its counter at the
next edge. The slice registers ``rst_n`` once. When the slice samples
``rst_n`` low at edge S, ``quad_ready`` and ``wave_valid`` are low from edge
S on, and the slice takes its reset state at edge S+1. When it samples
``rst_n`` high again at edge T, ``quad_ready`` can be high after edge T. The
writeback register follows ``wb_in`` whatever ``rst_n`` does.
