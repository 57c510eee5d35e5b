Slice VSS drop at a clock load cell
===================================

The slice's grid has M1 and M2 rails on every row boundary, tied together along their length, and
M5 straps in VDD and VSS pairs every 2.7 um that drop to the rails through M2 to M5 via stacks.
The M6 straps above them carry the slice's supply pins, and sign-off's ``ir`` check feeds each net
over its 29 M6 pin shapes. Every memory has a 2.0 um halo. Where a strap falls inside a halo, it
gets no stack on the rails beside it, so the rail from the halo's edge to the first stack is a
dead end fed from one side.

From release 1.3 on, the slice's static VSS drop read 0.59% (limit 0.8%) instead of release 1.2's
0.46%, at the clock load cell ``clkload7``. This record traces that rise on the release 1.4 run's
slice, which is release 1.3's byte for byte.

Worst point
-----------

``make ir-worst-point IR_RUN=<release 1.4 build>/signoff/fsr_slice`` read the run's voltage files,
its power table and the database that its ``ir`` check read (``layout/final.odb``):

.. code-block:: text

   VSS worst 4.106 mV (0.587% of 0.70 V) at clkload7 (INVx13_ASAP7_75t_SL) node (85.617, 117.720) um on M1
   VSS rail at y 117.720 um from x 85.104 to 94.986 um, rows ROW_431_4, ROW_432_4
   VSS via stacks on the rail at x 87.780, 90.480, 93.180 um
   VSS the point lies on a dead end, fed from the east only: 2.676 um of rail from x 85.104 to 87.780 um
   VSS the segment from x 85.104 to 87.780 um draws 58.09 uA

The rail starts at the east halo of the node bank ``gen_buffer[0].gen_bank[1].u_bank.u_node.u_ram``
(83.088 um, halo to 85.088 um). The VSS strap of the pair there (85.020 to 85.140 um) lies in the
halo and has no stack, while the VDD strap of the same pair (85.212 to 85.332 um) lands on the rows.
The VDD rails beside this memory are fed at both ends, and the VSS rails only from 87.78 um on.
The nearest M6 VSS straps run at 114.99 and 120.39 um. The grid of this spot is the same in the
release 1.1 build below, which has no spares (same rails, vias and straps, 1,227 VSS rails and
24,517 VSS vias in both).

The load of the dead end, from ``power/instances.tsv`` at 0.70 V:

==============================  ====================  ========  ===================
cell                            master                current   VSS at its node
==============================  ====================  ========  ===================
``clkbuf_4_14__f_clk_regs``     BUFx24_ASAP7_75t_L    43.42 uA  4.056 mV
``clkload7``                    INVx13_ASAP7_75t_SL   6.92 uA   4.106 mV
five hold buffers               BUFx2_ASAP7_75t_R     7.49 uA   1.770 to 4.056 mV
two logic cells                 OA211x2, INVx1        0.25 uA   2.426 to 3.073 mV
dead end, 85.104 to 87.780 um                         58.09 uA
==============================  ====================  ========  ===================

The level-4 clock buffer and its dummy load stand side by side at the west end of rows 431 and 432,
the first 1.6 um of the dead end, so 50.3 of its 58.1 uA enter the rail 1.8 to 2.2 um from its
only stack. That stack carries 49.0 uA down to M5, and the next one east 25.5 uA. The spare
groups are not on this rail. The nearest group, 16, stands at (71.0, 110.0) um on the far side of
the memory, and no tie cell is within 3 um.

Cause
-----

The rise comes from where the clock tree put one buffer, on a gap that the grid has in every build.
A build of release 1.1's slice (17,879 cells and 77.55 mW, the figures of the Release 1.1 run
record, no spares, VSS 0.467%) has the same dead end, with 1.78 uA on it and 0.31 mV at the same
node. There, ``clkbuf_4_14__f_clk_regs`` stands at (94.07, 120.28) um.
It drives one memory clock buffer, a dummy load and eight leaves, 150 flop and memory clock pins
with their centroid at (102.2, 117.5) um. In release 1.3 the same buffer drives four memory clock
buffers, a dummy load and eight leaves, 118 pins. Four of them are spare flops: two of group 16
west of the memory (on ``clkbuf_leaf_60_clk_regs``, sinks from 64.7 to 71.7 um) and two of
group 6 (on ``clkbuf_leaf_67_clk_regs``). The centroid of the 118 pins falls at (85.9, 114.8) um,
at the memory's east halo. The buffer and its dummy load
were legalized onto the row ends there. With four memories hung on its leaves' inputs, the
buffer also draws more current (30.40 uW against 25.75 uW).

Two analyses on a copy confirm it. Sign-off's own ``ir/VSS.tcl`` of the run was rerun unchanged
(14 s, the same voltage file once its lines are sorted), then once with those two cells at zero
power, and once with both moved 4.86 um east onto the same rail, between stacks, at their own power:

==========================================  =========  ====================================================
VSS analysis, release 1.4 slice             worst      at
==========================================  =========  ====================================================
as signed off                               4.106 mV   ``clkload7`` (85.617, 117.720), 0.59%
the two cells at zero power                 3.240 mV   ``gen_buffer[0].gen_bank[2]`` table RAM pin, 0.46%
the two cells 4.86 um east, same power      3.240 mV   the same pin, 0.46% (the buffer's node 1.750 mV)
==========================================  =========  ====================================================

Without the clock cells on the dead end, the slice reads 0.46%, release 1.2's figure. The same
current fed from both sides gives 1.75 mV, and the dead end with its release 1.1 load gives 0.31
mV. So neither the current nor the gap alone makes the rise, and the source points (the same 29 M6
pin shapes in every run) play no part. The release 1.1 build's worst VSS point has the same shape:
``memory_clock_9`` and ``clkbuf_leaf_41_clk_regs`` (69.4 uA) at the end of a 1.75 um dead end
west of ``gen_buffer[1].gen_bank[0]``'s table RAM, 3.27 mV.

Both builds have the same grid. Its VSS rails have 675 loaded dead ends longer than 2 um, and its
VDD rails 222. The most loaded in the release 1.4 slice:

.. code-block:: text

   y  113.940 um, x   85.104 to   87.780 um,   70.25 uA, worst 2.364 mV
   y  117.720 um, x   85.104 to   87.780 um,   58.09 uA, worst 4.106 mV
   y   63.720 um, x   56.052 to   58.080 um,   57.93 uA, worst 1.341 mV
   y   70.200 um, x   85.104 to   87.780 um,   52.31 uA, worst 2.130 mV
   y  105.300 um, x   56.052 to   58.080 um,   40.08 uA, worst 1.834 mV

A build whose tree puts a BUFx24 at the far end of one of these dead ends can read about 4 mV
there, with or without spares. Two fixes would close the gap, and neither has been tried: move the M5
pairs or the halo so that both straps of a pair land on the rows beside each memory, or keep the
first 2.7 um of each row beside a memory free of clock buffers.

Figures
-------

===============================  ================================  ================================
slice, sign-off ``ir``           release 1.1 build, no spares      release 1.4 run (= release 1.3)
===============================  ================================  ================================
VSS drop                         3.269 mV, 0.467%                  4.106 mV, 0.587%
worst VSS point                  ``memory_clock_9`` (42.714,        ``clkload7`` (85.617, 117.720)
                                 111.240), 1.75 um dead end         2.68 um dead end
load of that dead end            69.39 uA                          58.09 uA
dead end 85.104 to 87.780 um     1.78 uA, 0.31 mV                  58.09 uA, 4.11 mV
at y 117.720 um
``clkbuf_4_14__f_clk_regs``      (94.07, 120.28), 25.75 uW         (86.02, 117.86), 30.40 uW
VDD drop                         3.482 mV, 0.497%                  3.483 mV, 0.498%
===============================  ================================  ================================

Running it on a newer build
---------------------------

After a slice sign-off run, ``make ir-worst-point`` reads ``build/signoff/fsr_slice`` and its
``layout/final.odb`` and writes ``build/own_checks/ir/worst_point.txt``. Give ``IR_RUN`` for another
run folder and ``IR_ODB`` for another database, ``IR_RADIUS`` for the reach around the point (3 um)
and ``IR_DEAD_END`` for the shortest dead end listed (2 um). It takes a few seconds and fails on a
missing file, an unparsed line, a worst point that differs from the log, or a net without rails or
vias. ``make ir-worst-point-cases`` (in CI) runs it on a voltage file with a line in other units,
and it fails there.

Not checked
-----------

* No build of release 1.2 exists, and none of release 1.3's flow without the spare flops was made,
  so the comparison is with the release 1.1 build, whose budgets and hold repair differ. That the
  spare flops drew this buffer to the memory's edge rests on the tree's shape above, and not on a
  rebuild.
* The tree builder places and legalizes in one step, so the buffer's location before legalization
  was not seen.
* Neither fix was tried, and current density is not judged, as sign-off does not judge it.
* The script was run on the top's release 1.4 run as well and worked. Its top figures were not
  studied, and the top's VSS drop is not traced here.
