closing-10
==========

closing-10 adds the antenna ECO stage (commit 749f861) to closing-9's top
and signs the result off. Its stages before the ECO are closing-9's,
reused because their input hashes did not change. The ECO stage places a
diode beside each input of ``_54605_`` (sg13g2_o21ai_1), the one gate that
closing-9's strict antenna check listed, at 200.2 against 200 after
TopMetal1, and routes only those three nets again. The check gives no item
on the new GDS.

How it ran
----------

The ECO stage took 139 s and the final stage 35 s, at 12 threads. The
tile's stages were up to date, and its sign-off ran again at 4 threads.
The top's sign-off was started by hand beside the tile's, and its first
run stopped in LVS, which found no sign-off record of the tile while the
tile's run was rewriting it. That run was stopped and run again once the
tile's had passed, which is the order that ``make signoff`` keeps. The own
checks and the hand-off views then ran as ``make own-checks`` and ``make
handoff``, the last two steps of ``make signoff``.

.. code-block:: text

   eco_antenna_summary
   diodes_added 3
   nets_rerouted 3
   router_markers 0
   antenna_nets 0

   final stage, kit Liberty: setup +0.138 ns, hold +0.080 ns (as closing-9)

Sign-off
--------

The closing lines::

    SIGNOFF PASS esm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS esm_sampler: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - closing-9
     - closing-10
   * - top setup slack, slow corner (ns)
     - +0.223 (0.22329)
     - +0.224 (0.22365)
   * - top hold slack, fast corner (ns)
     - +0.104 (0.103723)
     - +0.104 (0.103723)
   * - top cell area (um2)
     - 673,536
     - 673,552
   * - top power under the workload, typical (mW)
     - 210.38
     - 210.38
   * - tile setup / hold (ns)
     - +0.229 / +0.110
     - +0.229 / +0.110

The project's own checks
------------------------

Every figure of xcheck, xcheck-final, scan-sim, flat-timing,
insertion-delay, final-layout, ir-drop and idle-power equals closing-9's
(insertion delay 3.607 ns, so that check fails; skew 0.419 ns slow and
0.219 ns fast). The strict antenna check::

    items with a ratio above 220: 0
    klayout run time 538 s with 4 threads
    PASS antenna-strict

``make own-checks`` therefore ended with an error, from the insertion-delay
check alone. ``make handoff`` gave 11 views for each level from the tree of
commit 749f861, with this record and the sign-off runs' figures in
``runs/signoff.csv`` not yet committed. The top's layout picture in
``runs/images`` is this run's.

Not run
-------

- ``make signoff`` was not run as one command for this result. Its steps
  ran one by one as described above, on the same build folder.
- The antenna ECO's cell list comes from closing-9's strict check. A
  layout from changed inputs needs the check and the list again.
- The top's DRC and LVS take the tiles and SRAMs as black boxes, each
  checked in its own run, and DRC did not check density.
