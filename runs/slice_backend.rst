Slice clock tree, routing and first sign-off
============================================

The slice was taken from placement to GDS in ``build/fsr_slice`` with 8 threads (``make slice-cts``,
``slice-grt``, ``slice-route``, ``slice-final``, ``slice-eco``). Figures at each stage come from
``make slice-stage-report``, with setup at SS and hold at FF, 5% derates and 10% on the SRAMs.

Clock tree
----------

Four tree runs decided the clock structure.

====  =============================================================  =========  ========  ============
run   change                                                         setup WNS  hold WNS  hold buffers
====  =============================================================  =========  ========  ============
cts1  stock clustering, memory buffers at the memory pins            -0.1 ps    -15.2 ps  2,843
cts2  memory buffers beside their leaf, clusters of 20 sinks         -6.9 ps    +16.5 ps  2,271
cts3  writeback clock gate at the west end of the band               -42.8 ps   +7.3 ps   1,202
cts4  gate back in the band centre as x4, no obstruction-aware mode  +9.6 ps    +7.5 ps   601
====  =============================================================  =========  ========  ============

In cts1 each memory's clock buffer sat at the memory pin and was fed from the nearest leaf's input
net, which stretched those nets across the quadrant (up to 131 um, 50 to 65 fF). Every leaf on them
arrived late, and hold repair stopped at -15 ps (RSZ-0064) after 2,843 buffers, mostly on scan
``SI`` pins. The memory buffer now sits beside its leaf, so only its own output crosses the channel.
In cts2 and cts3 the writeback clock gate's ``SE`` pin failed setup, because the gate is clocked
early and ``scan_en`` has a 0.70 ns budget. The obstruction-aware mode had also moved every branch
buffer into the writeback band, so level-4 nets ran up to 75 um. In cts4 the gate is in the middle
of the band, its ``SE`` is fed from the ``scan_en`` port buffer, and the branch buffers go into the
nearest channel. The free flops then arrive within 57 ps at SS and hold needs 601 buffers.

Routing
-------

Global routing had no overflow (M2 20.5%, M3 28.5%, M4 12.9%, M5 18.6%, M6 16.4%), with +0.6 ps of
setup. Detailed routing took 17 minutes and stopped at its limit with 4 markers, M4 end-of-line
keep-outs at the pins of one pixel table. The scripted ECO (``make slice-eco``,
``flow/scripts/eco_route.tcl``) destroyed the wires of the six nets named in the marker report and
routed them again:

.. code-block:: text

   eco_route: 6 nets with router markers: _14160_ ...table_read_data[23] ...[24] _09504_ ...[28] ...[29]
   [INFO DRT-0199]   Number of violations = 26.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.    (iteration 13)

Sign-off
--------

``signoff run signoff/fsr_slice.toml --out build/signoff/fsr_slice.full`` was run on the ECO's
database with every check but ``drc``, which splits the die into 42 windows of about 22 minutes each
and was left for the final GDS.

================================  ========================================
figure                            value
================================  ========================================
setup slack, func SS / TT / FF    +3.5 / +68.3 / +100.2 ps
hold slack, func SS / TT / FF     +22.1 / +12.9 / +4.8 ps
setup slack, shift SS             +6.47 ns
clock latency, skew, port skew    245 ps, 64 ps, 38 ps
clock slew                        22.7 ps
router violations, opens, shorts  0
placed cells, cell area           18,233, 2,512 um2
utilization                       51.9%
SLVT share                        13.0%
power on the workload             113.5 mW, 104.2 mW of it in the memories
static IR drop                    VDD 1.51%, VSS 1.37% (limit 0.8%)
lines, branches covered           100%, 100%
mutants caught                    93.3%, control 100%
================================  ========================================

The verdict was SIGNOFF FAIL on three checks. ``structure`` flagged four wave-data bits that the
format holds at 0 (lane b carries only pixels of bank b), which are now listed with that reason.
``record`` had no row yet. ``ir`` failed at the buffer A pixel tables of banks 0 and 2: the tables
are 8.36 um wide and met only one M5 strap pair at the 5.4 um pitch, and sign-off adds the
specification's memory power to each macro's own Liberty power, so the memories draw 104 mW. A
denser grid over the tables is the next run. ``drc`` was not run.

Denser grid (pdn3)
------------------

The committed grid has M5 strap pairs 2.7 um apart instead of 5.4 um, so every pixel table meets
at least two pairs. That run was taken from placement in a separate build folder. At global route it
had no overflow, hold +8.5 ps at FF and setup -6.2 ps at SS (TNS -46 ps), on ``scan_en`` into the
writeback flops' ``SE`` pins through one BUFx10 with a fanout of 61 and a 248 ps slew. Detailed
routing reached 0 markers. Its IR drop and sign-off have not been run yet, so the grid change is
unverified. The database that the sign-off figures above come from has the 5.4 um grid and predates
the ``scan_en`` gate on each ``scan_out``.

.. image:: fsr_slice_routed.png
   :width: 300
