Metal-only ECO
==============

A fix found after tape-out can be made in metal alone, by rewiring cells
that are already placed. The design's spare cells are meant for this. They
stand in small groups of gates and flops whose instance names begin with
``spare_`` (for example ``spare_g03_nand2_1``), with their inputs tied to the
group's TIELO cell and their outputs open. A fix wires one in: you cut its
inputs from the tie net, connect them to the logic, and move the load that
needs the new function onto its output. Every layer below Metal1 then stays
as it was, so only the metal masks are made again.

The metal-only ECO stage applies such a change to the routed database of
the slice or of the top, routes the changed nets again, times the result
against the base and checks that nothing below Metal1 has moved.

Change list
-----------

A change list is a plain text file with one change a line. Text after ``#``
is a comment. Names are taken exactly as the database gives them, with the
backslashes of escaped brackets (``u_dispatch.gen_lane\[0\].u_lane.x``). Only
three verbs are allowed.

=====================================  ================================================
line                                   change
=====================================  ================================================
``net NAME``                           creates an empty signal net
``disconnect INST/PIN``                cuts the pin from its net
``connect INST/PIN NET``               connects a free pin to an existing or new net
=====================================  ================================================

The changes are applied in the order of the list. A pin must be
disconnected before it is connected to another net, so that every
connection that the fix breaks is written down. This list puts a spare
NAND2 of two existing nets (``NET_A`` and ``NET_B`` stand for them) in
front of one gate input:

.. code-block:: text

   # NAND of NET_A and NET_B into _20477_/A
   net eco_nand_out
   disconnect spare_g03_nand2_1/A
   connect spare_g03_nand2_1/A NET_A
   disconnect spare_g03_nand2_1/B
   connect spare_g03_nand2_1/B NET_B
   connect spare_g03_nand2_1/Y eco_nand_out
   disconnect _20477_/A
   connect _20477_/A eco_nand_out

Timing is repaired the same way. The stage runs no repair and creates no
cell, so a slow path gets a spare buffer or inverter pair written into the
list.

Running the stage
-----------------

The stage reads ``6_final.odb``, ``6_final.sdc``, ``6_final.gds`` and
``6_final.spef`` of the level's routed build and never writes there. Run it
from the repository:

.. code-block:: sh

   make slice-metal-eco ECO_CHANGES=tests/cases/eco_rewire.changes
   make top-metal-eco ECO_CHANGES=tests/cases/eco_rewire_top.changes

These two lists are buffer bypasses on the release 1.2 databases, which
have no spare cells. Each moves one load of a buffer onto the buffer's input
net, which changes timing and not function. On a build with spare groups,
tests/cases/eco_trial_slice.changes and eco_trial_top.changes wire a spare
buffer's input onto a net beside its group and leave its output open.

=====================  ======================================================  =================================
variable               meaning                                                 default
=====================  ======================================================  =================================
``ECO_CHANGES``        the change list                                         none, it must be given
``ECO_WORK``           the parent of the output folders                        ``build/metal_eco``
``ECO_SLICE_BASE``     the routed slice                                        ``$(SLICE_RESULTS)``
``ECO_TOP_BASE``       the routed top                                          ``$(TOP_RESULTS)``
``ECO_SLICE_VIEWS``    slice abstract and Liberty for the top                  ``$(SLICE_WORK)/views``
``ECO_SLICE_GDS``      slice layout merged into the top GDS                    ``$(SLICE_RESULTS)/6_final.gds``
``ECO_CORES``          threads of each tool                                    4
=====================  ======================================================  =================================

The stage runs these steps and prints its progress, the time of each step
and its own wall time:

#. It checks the change list without a database.
#. It reads the base, checks every change against it and applies the list.
#. It takes up the wires of the changed nets and routes them again, first
   with an incremental global route and then with the detailed router.
#. It writes the result as ``6_1_fill.odb`` of the flow variant
   ``metal_eco`` in its own work folder, and the flow's final report and GDS
   merge then write ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``
   there.
#. It times the base and the result in both modes at both corners.
#. It runs the base-layer check.

The stage fails, and says why, on a refused change list, on a wrongly
driven net, on any instance that differs from the base, on a router marker
or an unrouted net, on a missing result file or timing report, and on a
failed base-layer check. It does not fail on timing, which sign-off judges.

What it refuses
---------------

The whole list is refused, and no database is changed, when any line is
bad. Every bad line is named with its number:

* any other verb, such as ``add``, ``remove``, ``move``, ``place``,
  ``resize`` or ``swap``, with the instance that it names;
* a line with the wrong number of operands, or a pin without ``INST/``;
* a net declared twice, or one that exists already;
* an instance or pin that the database does not have, or a supply pin;
* a connection to a net that neither exists nor is declared, or to a supply
  net;
* a connection to a pin that is still on a net.

After the changes, a net that has loads but no driver, or more than one
driver, stops the stage before routing. A net left without loads is noted
and kept.

Routing
-------

Each net that the list changes has its wires taken up and is routed again
with the level's own settings: the layer range and layer adjustments of the
platform's global-route setup, the level's global-route and detailed-route
hooks (the top takes the non-default rule off its ``clk`` net) and its
detailed-route iteration limit. Fill cells are kept, so every instance of
the base stays in place.

The detailed router can stop with DRT-1231 on a pin that has no access
point, on a net that the change did not touch. The stage then runs again
with that net taken up as well, up to three times.

The router also reroutes short pieces of untouched nets beside the change,
clock roots among them. The stage compares every net's wiring with the base
and lists both kinds in ``routed_nets.txt``.

Results
-------

Each level has its own folder, ``build/metal_eco/fsr_slice`` or
``build/metal_eco/fsr_top``:

================================================  ==============================================
file                                              contents
================================================  ==============================================
``results/asap7/LEVEL/metal_eco/6_final.*``       database, DEF, netlist, SPEF and GDS
``routed_nets.txt``                               nets routed again, by the change or the router
``timing.txt``                                    worst setup and hold slack and total misses
``base_instances.txt``, ``eco_instances.txt``     name, master, location and orientation
``base_check.txt``                                output of the base-layer check
``route.log``, ``final.log``                      logs of the routing and of the final steps
================================================  ==============================================

Timing is read in one session a mode and corner, with the flow's Liberty
(the slice views at the top) and the final report's extraction of each
database. The functional mode reads ``scan_en_idle.sdc`` ahead of the
level's functional constraints, as sign-off does. The stage prints worst
setup and hold slack of the base and of the result in a table, and the
slack at every pin that the list connects.

Base-layer check
----------------

``scripts/base_check.py`` holds the result to its base. The stage runs it
at the end, and you can run it alone on any pair of layouts:

.. code-block:: sh

   python3 scripts/base_check.py --base-gds BASE.gds --eco-gds ECO.gds \
     --base-instances base_instances.txt --eco-instances eco_instances.txt \
     --layer-properties $FLOW_HOME/platforms/asap7/KLayout/asap7.lyp \
     --stream-tech $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt

It passes only when all of these hold:

* every instance in the lists keeps its master, location and orientation;
* the top cell of the GDS places the same cells at the same places with the
  same transforms (via cells, which hold only metal and via layers, may
  change);
* every layer below Metal1 is identical, by a KLayout XOR in deep mode;
* every layer in either GDS belongs to one side of the split.

The split follows the layer map of the ASAP7 technology library, whose
names the platform's layer properties repeat. Metal1 to Metal9 and the vias
V1 to V9, with their pin and label purposes, may change. These may not:

===============================================  ==============================================
layers                                           GDS numbers
===============================================  ==============================================
well, fin, P_SUB pin                             1/0, 1/251, 2/0, 3/251
Gate, Dummy, GCut, Active                        7/0, 7/2, 7/3, 7/251, 8/0, 10/0, 11/0
Nselect, Pselect                                 12/0, 13/0
LIG, LISD (local interconnect)                   16/0 to 16/251, 17/0 to 17/251
V0 and its label                                 18/0, 18/4, 18/251, 29/0
SDT (source-drain trench)                        88/0, 88/4
SLVT, LVT, SRAMVT, SRAMDRC                       97/0, 98/0, 110/0, 99/0
BOUNDARY, TEXT                                   100/0, 101/0
die area, placement blockages                    235/0, 235/5, 31/0
===============================================  ==============================================

The placement blockages are not a kit layer. KLayout's DEF reader numbers
them itself, at 31/0 with this flow's layer table, and the check holds that
number fixed. Should a later KLayout choose another, the check fails on an
unknown layer until the table is corrected.

The check prints every fixed layer with its XOR shape count, the time of
the XOR, the metal layers that changed (which is allowed) and, on failure,
each difference by name, for example:

.. code-block:: text

   base_check: difference: instance u_nand_0 (case_nand) moved from (2.160, 0.000) R0 to (2.376, 0.000) R0
   base_check: difference: layer 11/0 (Active drawing) differs, XOR 2 shapes
   base_check: FAIL, 6 differences

An input that cannot be read, or an instance list line that cannot be
parsed, fails the check as well.

Sign-off's frozen check
-----------------------

signoff/fsr_slice_eco.toml and signoff/fsr_top_eco.toml hold the result of a
metal-only change to its base with sign-off's ``frozen`` check. They take
the level's own limits, the result's database and GDS as the design, the
base's ``6_final.odb`` as the start, and keep the base layers (every cell
and fill cell in its place), the pins and the outline. With the stage's
default folders:

.. code-block:: text

   signoff run signoff/fsr_slice_eco.toml --only frozen --out build/signoff/fsr_slice_eco
   signoff run signoff/fsr_top_eco.toml --only frozen --out build/signoff/fsr_top_eco

For other folders, give ``-D base=``, ``-D eco=`` and, at the top,
``-D slice=`` (the slice's build folder, whose views and GDS the top
reads). These configurations carry no modes, ports or goals, so only the
``frozen`` check is run with them. A full sign-off of a changed level, with
its modes, ports and goals, is not configured.

Tests
-----

``make eco-cases`` runs in under a minute without a routed database. It
refuses ``tests/cases/eco_resize.changes`` by its line and instance, accepts
``tests/cases/eco_rewire.changes``, and runs the base-layer check on a small
GDS pair that ``scripts/make_base_case.py`` writes into the build folder: a
copy with one metal wire rerouted must pass, and a copy with one cell moved
must fail with the cell and the XOR layers named.

Limits
------

* A fix in a slice changes the slice GDS. The stage does not merge the top
  again: give the new slice GDS to the top's GDS merge as ``ECO_SLICE_GDS``
  in a top run, and write the slice views again for top timing.
* The router reroutes short pieces of neighbouring nets and clock roots,
  which no setting prevents. They stay on the metal side of the split, and
  ``routed_nets.txt`` names them.
* Each run routes the whole level in detail again, however small the
  change. On four threads a slice run takes about 20 minutes and a top run
  about 28, and the detailed router needs 11 to 13 GB.
* The top is timed with the slice Liberty views, as in its flow, and not
  flat as sign-off times it. Its figures can differ from sign-off's by about
  10 ps, so read them as the change's effect and run sign-off on the
  result.
* The stage checks drivers and loads of the changed nets, not their logic.
  Equivalence with the intended RTL change is left to sign-off.
