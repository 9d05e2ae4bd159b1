Anadyr-EQ hand-off
==================

This document lists the views that a chip team integrates Anadyr-EQ from,
what each is for, how it was made and how it was checked, and what the
receiving team must know about them. The integration notes give the pins,
supplies, clocks, resets, registers and the firmware sequence; the release
notes give the figures of the sign-off runs.

Building the folder
-------------------

::

    make signoff                     # both revisions, every level, whole runs
    make handoff REVISION=a          # build/handoff/rev_a/
    make handoff REVISION=b          # build/handoff/rev_b/

``make handoff`` starts no stage of the layout flow. It takes the final
layouts and views of both levels, the parasitics that the sign-off command
extracted in its whole run of the same revision, and the constraints; it
writes each mode's constraints resolved on the final layout, copies
everything into one folder per level, writes a scan chain description and a
manifest, and then checks the views against the layout
(``scripts/check_views.py``). It fails, and writes nothing, when an input is
missing, when the sign-off run's report names another layout than the one in
the build, or when a file differs from the one that the sign-off run read.
``HANDOFF_SPEF=flow`` takes the layout flow's single extraction in place of
the sign-off command's, for a folder before the sign-off runs; the manifest
then says so.

The same command also builds the folder of the revision's release 1.1 ECO,
``build/handoff/rev_a_eco/`` (``rev_b_eco``), from the ECO layouts and
views and the parasitics of the ECO's own whole sign-off runs, and checks
it the same way (``make eco-handoff`` builds it alone). Its files and
checks are those below, with the ECO's make targets named in the manifest.

Checklist
---------

Each level's folder, ``anadyr_chan/`` and ``anadyr_eq/``, holds these files.

=============================  ==========================  ===========================================  ==========================================
view                           file                        made by                                      checked by
=============================  ==========================  ===========================================  ==========================================
final netlist                  ``NAME.v``                  layout flow, final stage                     sign-off: equivalence with the
                                                                                                        synthesized netlist and the RTL, gate-level
                                                                                                        simulation, structure, crossings; revision
                                                                                                        B also frozen logic against revision A;
                                                                                                        own: scan shift through every chain,
                                                                                                        four-state reset
DEF                            ``NAME.def``                layout flow, final stage                     sign-off: placement, routing, grid;
                                                                                                        own: floorplan check, pin comparison of
                                                                                                        the revisions
GDS                            ``NAME.gds``                layout flow, merged with the kit's cells     sign-off: DRC (sampled windows), LVS
                               (the top's holds the        and, at the top, the partition's GDS
                               partitions)
abstract                       ``NAME.lef``                ``flow/common/write_views.tcl``, slow        sign-off ``rebuilt`` (committed copy
                                                           corner session                               equals the build); at the top, the
                                                                                                        partition's LEF in macros and levels;
                                                                                                        own: ``check_views.py``
timing views                   ``NAME_SS.lib``,            ``flow/common/write_views.tcl``, one         sign-off ``rebuilt`` (within 1% or
                               ``NAME_TT.lib``,            session a corner, from the functional        0.5 ps); at the top, the partition's
                               ``NAME_FF.lib``             constraints without the port driver          views in corners, slack and levels; own:
                                                                                                        ``check_views.py``
parasitics                     ``NAME_SS.spef``,           the sign-off command's extraction in its     sign-off parasitics; own:
                               ``NAME_TT.spef``,           whole run of the same layout                 ``check_views.py`` (design and ports)
                               ``NAME_FF.spef``
constraints, resolved          ``NAME_func.sdc``,          ``flow/common/write_sdc.tcl``: each mode's   own: ``check_views.py`` (design, a clock
                               ``NAME_shift.sdc``          constraints read on the final layout at      on every clock port, no file sourced)
                                                           the slow corner and written out
constraints, source            ``constraints/*.sdc``       committed                                    sign-off sdc, constrained, exceptions
scan chains                    ``scan_chains.csv``         ``scripts/handoff.py`` from the chain        own: scan shift simulation of the final
                                                           report and the shift mode's constraints      netlists (length and inversion)
manifest                       ``manifest.csv``            ``scripts/handoff.py``                       each file's sha256
=============================  ==========================  ===========================================  ==========================================

The manifest lists every file with its size, sha256, generator, its source
in the build, the sign-off run that judged the layout (with its verdict),
the commit of the working tree, the file's date, and, for each file that the
sign-off run read, the report that holds its checksum. The LEF and the
Liberty of both levels and revisions are also committed under
``views/rev_a/`` and ``views/rev_b/``, and every sign-off run compares them
with the build (``[[rebuilt]]``).

Scan chain description
----------------------

``scan_chains.csv`` has one row a chain: its clock, its length in flops, and
whether it inverts (each stage is a scan flop with only an inverting output,
so a chain of odd length inverts), the flops of the level and of the
partitions it threads, its ``scan_in`` and ``scan_out`` ports, the shift
enable (``scan_en``, active high) that also drives every clock gate's test
enable, the shift clock and its period in the shift mode (10 ns). The
partition has eight chains on ``clk``. The top has nine: chains 0 to 7 on
``clk`` through the spine and the eight partitions in channel order, and
chain 8 on ``reg_clk``.

What a receiving team must know
-------------------------------

Memories
  The four memory macros of each partition are the kit's example memories.
  Their timing comes from a typical Liberty only, which the constraints
  derate by 10% early and late at every corner, and their power is the
  specification's assumed figure a macro (3.0 mW, 2.0 mW and 1.5 mW). The
  register-file macro has no layout in the kit, and every memory is a black
  box in DRC and LVS. Timing and power through the memories are therefore
  estimates, and the sign-off command says so in every run.

DRC
  The kit's DRC deck ran on sampled windows of each die, not on the whole
  GDS; the release notes give the window counts. Rules that the kit's own
  stock blocks break are not judged.

LVS
  The kit has no LVS deck. LVS traced metal from every pin and port to the
  cells' pins on the net that the database gives it, without extracting
  devices.

Parasitics
  The sign-off command extracts one set of RC rules for ASAP7, so the SPEF
  at SS, TT and FF hold the same values. Corners differ only in their cell
  libraries.

Timing views
  The partition's and the top's Liberty are extracted models: paths inside
  the block are only in them as arcs, and the top's model leaves out
  exceptions with ``-through`` or ``-to``, so it can be tighter than the
  block's own constraints; the crossings between ``clk`` and ``reg_clk`` are
  synchronized inside the top and need no constraint outside it. The views
  were written from the functional constraints without the port driver, so
  the driving cell is not counted into every arc.

Supply
  The top is fed at bump sites on its M9 straps (integration notes,
  Supply). The static drop at the top is judged with each rail fed only at
  the points of its straps under the sites' 16 um pads; the partition's
  drop, with its M6 supply pins ideal, comes on top, within the 3% budget a
  rail. Only static drop was analyzed: no dynamic drop, no current density
  and no electromigration check. The current a rail draws is the sign-off
  power on the workload at TT divided by 0.7 V; the release notes and the
  integration notes give it.

Two revisions
  Revision B is revision A's final netlist in a shorter outline. The
  sign-off command's frozen check, which lets only sizes, buffers, inverter
  pairs and clones differ, found no change of logic or pin order, and every
  pin keeps its x (north edge) or both coordinates (west and south edges).
  Both revisions are signed off; take the views of the revision that you
  place.
