..
   ============================================================================
   rebuild.rst : placed database built twice from clean build folders
   ============================================================================

===========================
Repeatable rebuild of place
===========================

1. Question
===========

Two earlier runs placed the same synthesized netlist at -15.4 ps and at
+44.2 ps of worst setup slack (runs ``route-82k`` and ``route-82k-b``). The
release is judged on one clean rebuild, and the sign-off's record check allows
the main figures 2% of drift, so the placement must come out the same on every
build from the same commit.

2. Runs
=======

Synthesis through global placement (``make place``) was run from empty build
folders, at the thread count pinned in the make include of the tools (8),
twice, and once more at 4 threads. The working build folder of the closure
runs, which reached the same stage by incremental builds, is compared too.
The RTL, constraints and flow scripts were those of the closure runs of the
release, with the narrow macro power grid in place.

The table gives the SHA-256 of each database written as DEF.

=========================  =======  ==================  ==================  ==================
Build folder               Threads  ``synth/gtt.v``     ``2_6_scan.def``    ``3_1_place.def``
=========================  =======  ==================  ==================  ==================
Clean, first               8        ``83df3443``        ``8aba8779``        ``dea87d6d``
Clean, second              8        ``83df3443``        ``8aba8779``        ``dea87d6d``
Working, incremental       8        ``83df3443``        ``8aba8779``        ``dea87d6d``
Clean, third               4        ``83df3443``        ``8aba8779``        ``dea87d6d``
=========================  =======  ==================  ==================  ==================

3. Result
=========

The four builds are identical, byte for byte, from the netlist to the placed
DEF, and each placement reads +44.9 ps of worst setup slack. The thread count
does not change the result of these stages either, so nothing was left to pin
beyond the thread count that the tools' make include already fixes.

The earlier spread was not reproduced, and the two runs were not draws of one
problem. Run route-82k-b placed the same netlist under changed constraints: it
gave the scan ports their functional budget and moved ``scan_in[0]`` and
``scan_out[0]`` to ``ring_clk``. The placer is driven by timing and reads the
SDC, so its result moved with them. The stages read their inputs by
name, the scan order and the clock taps are sorted by names, net identifiers
and positions, and the placer takes no seed, so no stage depends on time or on
the order of objects in memory. The release run builds from a clean checkout,
and its routed DEF is compared with that of the working folder in the run
record of release 1.0.

4. Routed layout
================

The routed layout of run route-82k-e8 was built three more times at 8
threads: from clean checkouts of commits ``038fd0c`` and ``9b06c56`` with
empty build folders, and in the working folder after the flow's shared
procedures were merged (commit ``f3ca7ff``, which changes the stitch and
clock-tree scripts without changing their behaviour). The table gives the
SHA-256 of the routed DEF after fill.

=============================  =======  ==================
Build folder                   Threads  ``6_final.def``
=============================  =======  ==================
Working, route-82k-e8          8        ``4fc92e8a``
Clean checkout of ``038fd0c``  8        ``4fc92e8a``
Working, after ``f3ca7ff``     8        ``4fc92e8a``
Clean checkout of ``9b06c56``  8        ``4fc92e8a``
=============================  =======  ==================

The four are identical. After ``f3ca7ff`` the stitch, clock-tree, global
route and ECO DEFs of the working folder and its scan order, clock tap and
hold-cell reports were also compared with those of route-82k-e8 and were
identical.
