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
#. It runs sign-off's frozen check against the base.

The stage fails, and says why, on a refused change list, on a wrongly
driven net, on any instance that differs from the base, on a router marker
or an unrouted net, on a missing result file or timing report, and on a
failed frozen check. It does not fail on timing, which sign-off judges.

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

Nets that the list does not name keep their base wires. The clock tree's
nets carry a non-default rule (double spacing), and in a new session the
detailed router finds spacing markers on their base wires and rips them up
with their neighbours, 31 nets in a one-net trial on release 1.3's top. The
stage therefore routes with the rule taken off every net that it does not
route again, gives each its rule back afterwards, and puts back the base
wire of each such net whose shapes the router left as they were (the router
writes those again without their rule). Every net's set of wire shapes is
then compared with the base, as sign-off's frozen check does, and
``routed_nets.txt`` lists the nets named by the change and any other net
whose shapes changed. Nets written again with the same shapes in another
order are counted in the log only.

While routing, the changed nets keep only the default spacing from the
clock nets, not the rule's double spacing. A change list that names a net
with its own rule keeps that rule while routing.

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
``frozen/``, ``frozen.log``                       sign-off's frozen check and its report
``route.log``, ``final.log``                      logs of the routing and of the final steps
================================================  ==============================================

Timing is read in one session a mode and corner, with the flow's Liberty
(the slice views at the top) and the final report's extraction of each
database. The functional mode reads ``scan_en_idle.sdc`` ahead of the
level's functional constraints, as sign-off does. The stage prints worst
setup and hold slack of the base and of the result in a table, and the
slack at every pin that the list connects.

Base check
----------

The stage ends with sign-off's ``frozen`` check, run with the level's ECO
configuration (signoff/fsr_slice_eco.toml or signoff/fsr_top_eco.toml) in
its own output folder, ``frozen`` in the stage's work folder. That
configuration takes the level's own limits, the result's database and GDS
as the design, the base's ``6_final.odb`` as the start, and keeps the base
layers (every cell and fill cell in its place), the pins and the outline.
The stage fails when the check fails or cannot run, and prints its figures:

.. code-block:: text

   metal_eco: frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 25

You can run it alone on any base and result:

.. code-block:: text

   signoff run signoff/fsr_top_eco.toml --only frozen -D base=BASE -D eco=RESULT -D slice=SLICE --out OUT

``BASE`` and ``RESULT`` are the folders with ``6_final.odb`` and
``6_final.gds``, and ``SLICE`` is the slice's build folder, whose views and
GDS the top reads. These configurations carry no modes, ports or goals, so
only the ``frozen`` check is run with them. A revision is signed off in full
by a configuration of its own with the same ``[frozen]`` table (see
`Metal revision of a release`_).

The layers that a metal-only change may alter are Metal1 to Metal9 and the
vias V1 to V9, with their pin and label purposes. Every layer below Metal1
(well, fin, gate, active, the select and threshold layers, local
interconnect and V0) belongs to the base.

Metal revision of a release
---------------------------

A metal revision changes a released top in metal alone. The tree's RTL and
scripts stay those of the release, so that the top flow rebuilds its routed
database, and ``make metal-eco`` builds the revision on it from three files
that you give:

=====================  ======================================================
variable               file
=====================  ======================================================
``METAL_DIGESTS``      digests of the released top, written by
                       ``scripts/base_identity.py --write`` from its run
``METAL_PATCH``        the revision's RTL and testbench change, for
                       ``patch -p1``
``METAL_CHANGES``      the change list
=====================  ======================================================

``make signoff`` builds every level from the RTL and applies no revision,
so you run these steps on its results:

#. ``make metal-base-check`` holds the rebuilt top to the released one. It
   compares the SHA-256 digests of its ``6_final.def`` and of its
   ``6_final.gds``, the latter with the dates in its library and structure
   headers zeroed, with ``METAL_DIGESTS``. Any other difference stops the
   build.
#. ``make metal-sources`` copies rtl/ and tb/ to build/metal/src and
   applies ``METAL_PATCH``, and ``make metal-synth`` synthesises that RTL
   with the top's settings into build/metal/synth, for the equivalence
   checks.
#. ``make metal-eco`` runs both and then this stage with ``METAL_CHANGES``
   on the rebuilt top.
#. A sign-off configuration of the revision signs off the result, with a
   design description of the patched copy, the resynthesised netlist as
   ``files.synth`` and a ``[frozen]`` table against the base.

Release 1.4 is the revision made this way, on release 1.3's top (Design
specification, section Release 1.4, a metal revision). At commit 613a89d
the tree's RTL and scripts are release 1.3's, the three files and the
revision's design description and sign-off configuration are committed,
and ``make signoff`` runs these steps itself. In the release 1.4 run
(runs/release_1_4.rst, one clean ``make signoff`` of 613a89d) the rebuilt
top equalled release 1.3's by both digests, the stage took 21 minutes on 4
threads with no router marker left, and sign-off's ``frozen`` check
counted 0 cells added, removed, resized or moved and 62 nets routed again:
the 60 that the change names and 2 signal nets beside them, no clock net.
The changed top has SIGNOFF PASS. Release 1.4's change has since been
folded into the tree's RTL and testbench, so you rebuild release 1.4 from
its own commit (``git checkout 613a89d && make signoff``).

Tests
-----

``make eco-cases`` runs in under a minute without a routed database. It
refuses ``tests/cases/eco_resize.changes`` by its line and instance, and
accepts ``tests/cases/eco_rewire.changes`` and release 1.4's change list
(``tests/cases/eco_release_1_4.changes``). It also runs the base identity
check (`Metal revision of a release`_) on small layouts
that ``scripts/make_base_case.py`` writes into the build folder: the base
written without dates must pass against the digests of the base, a copy
with one metal wire rerouted must fail, and a missing GDS must fail.

Limits
------

* A fix in a slice changes the slice GDS. The stage does not merge the top
  again: give the new slice GDS to the top's GDS merge as ``ECO_SLICE_GDS``
  in a top run, and write the slice views again for top timing.
* The changed nets' new wires keep the default spacing from clock nets,
  not the clock rule's double spacing (see `Routing`_). Sign-off's routing
  and DRC checks hold the technology rules, not the rule's spacing.
* Each run routes the whole level in detail again, however small the
  change. On four threads the one-net slice trial takes about 10 minutes
  and release 1.4's top change about 23, and the detailed router needs 11
  to 13 GB.
* The top is timed with the slice Liberty views, as in its flow, and not
  flat as sign-off times it. Its figures can differ from sign-off's by about
  10 ps, so read them as the change's effect and run sign-off on the
  result.
* The stage checks drivers and loads of the changed nets, not their logic.
  Equivalence with the intended RTL change is left to sign-off.
