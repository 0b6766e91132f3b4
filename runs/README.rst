Runs
====

``runs.csv`` has one line per layout run. Slack is at the slow corner for
setup and over both corners for hold, in ps. At ``3_place`` the clocks are
ideal and hold is only indicative; from ``4_cts`` on the tree is propagated.
``overflow`` is the placer's final overflow at ``3_place`` and the global
router's overflowing tracks at ``5_1_grt``: for ``top_*_trunk_03`` and
``top_*_release_102`` the total of the congestion report of the last global
route (``make congestion``), whose routes detailed routing starts from. The
count of the router's last congestion iteration, which can be twice that,
was first written for the trunk trials and was taken out where the report
was not kept. ``area_um2`` counts cells and
macros without taps, ``cells`` the placed cells without taps and macros.
Empty fields were not measured in that run. Each run that decided something
has a record named in the last column.

For the top's final runs, slack from run 32 on is the sign-off command's
(``--only`` the timing checks, or the whole run for run 34), and that of
runs 30 and 31 is the flow's after the routed ECO. ``signoff.csv`` holds
the figures that whole sign-off runs wrote with ``--record``.

Runs 35 to 39 of the top and the partitions' runs of the same series are
recorded in ``efb_clock_sinks.rst`` (the core clock over every sink, the
partitions' port buffers and sign-off) and ``efb_top_overflow.rst`` (the
dispatch's bus drivers and the global-route overflow). Their slack is the
flow's final report for run 36, and the sign-off command's for runs 38 and
39 and for the partitions' whole runs. ``top_base_trial_40`` was a trial in
a build folder of its own and is not a layout of the project.

``make_signoff.rst`` records the ``make signoff`` runs from a clean
clone that signed the block off. Release 1.0 (commit b9dee46) rebuilt the
layouts of ``slice_final_05``, ``resolve_final_06`` and
``top_*_final_40`` with the same checksums, so ``runs.csv`` has no rows of
its own for it. Release 1.0.1 (commit 91908f7) built new tops, whose rows
are ``top_*_release_101`` (sign-off's slack at every corner, and the
global router's overflow); its partitions' figures equal release 1.0's.
Releases 1.0.2 (commit b9cf52d) and 1.0.3 (commit d4ffaf9) have rows
``top_*_release_102`` and ``_103``; 1.0.3 rebuilt 1.0.2's layouts at every
level with the same final DEF and netlist. ``abstract_check.rst`` records
the hand-off views and the abstract checks built from each run.
``efb_top_overflow.rst`` also records the trials ``top_*_strip_01`` and
``slice_pins_01`` of the fourth attempt at the overflow, whose slack is the
flat check's (tops) and the flow's final report (slice).

``ahb_fabric_reset.rst`` records the AHB-Lite crossing's mend, the bench
case that fails without it, and the top's clock trunk trials that followed
(``top_*_trunk_01`` to ``_03``). Their slack and hold are the flat check's
in OpenSTA on sign-off's extraction, at the slow corner and the worst
corner, and their overflow the global router's.
