First placement of the top
==========================

The top was placed with the partition's abstract and its timing views from
the partition's placed stage (one session a corner, without driving cells),
on a die of 686 x 244.8 um with the partitions 218.70 um tall.

Reset synchronizers flagged as unconstrained
--------------------------------------------

The first run stopped after global placement on the check for unconstrained
endpoints::

    Warning: There are 4 unconstrained endpoints.
      u_core_registers.u_register_reset_sync.first_stage$_DFF_P_/D
      u_core_reset_sync.first_stage$_DFF_P_/D
      u_register_port.u_core_reset_sync.first_stage$_DFF_P_/D
      u_register_port.u_reset_sync.first_stage$_DFF_P_/D

These are the first stages of the reset synchronizers. The constraints bound
the reset pins with ``set_max_delay`` and remove their hold check, and the
timer reports a met path to each of them::

    u_core_reset_sync.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  971.86    1.81  970.06 (MET)

The timer lists them because their hold side is untimed. The flow's check
was changed to fail only on a listed endpoint that has no timed setup path,
and the run then passed.

Result
------

======================  ==================
figure                  value
======================  ==================
placed cells            22,279
standard-cell area      3,853 um2
setup WNS (slow)        -104.3 ps
setup TNS (slow)        -2,389.7 ps
hold WNS (ideal clock)  5.7 ps
scan chains             8 x 660 flops through the partitions, 96 on ``reg_clk``
======================  ==================

The worst setup paths are inside the transform engine, which synthesis
already reported 123 ps short with ideal clocks::

    u_transform_engine.sum_real[35]$_DFF_P_/D   ...   -104.25   slack (VIOLATED)

That path needs a shorter logic depth in the engine's RTL. It is not a
matter of the floorplan.

Not checked
-----------

The partition views carry ideal clocks from the placed stage, so the top's
figures at the partition pins are estimates. Routing, overflow and DRC were
not run.
