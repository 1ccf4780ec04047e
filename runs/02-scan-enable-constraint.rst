.. ============================================================================
.. 02-scan-enable-constraint.rst: scan_en on apb_clk in the flow SDC
.. ============================================================================

===========================================
Run 02: scan enable in the flow constraints
===========================================

The first placement of the top missed 1.0 GHz by far. Synthesis relaxed the
whole clock and missed it by 3,928 ps, and placement swapped 12,700 cells to
other thresholds, leaving 13% SLVT.

The cause was one line of the top SDC. In the flow mode, where ``scan_en`` is
left free so that shift paths get hold repair, it also had an ``apb_clk``
input delay of 5 ns. The 1 ns bound on crossings from ``apb_clk`` to ``clk``
then covered the path from ``scan_en`` to every scan multiplexer of the main
domain, about 5,200 endpoints at -4.6 ns. In both sign-off modes ``scan_en`` is
held by case analysis, so only the flow saw it.

``scan_en`` now has a ``clk`` delay alone in the flow mode.

=====================  =================  =================
Top, func mode         With the line      Without
=====================  =================  =================
Placement WNS / TNS    -138 / -309 ps     -36 / -88 ps
Global route           -113 / -2,839 ps   -20 / -69 ps
=====================  =================  =================

These figures are from placements at ``TEMPS`` = 8, before the lane was resized.
