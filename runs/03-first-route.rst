.. ============================================================================
.. 03-first-route.rst
.. First pass through clock trees, routing and views
.. ============================================================================

=======================================
Run 03: first clock tree and routing
=======================================

The placed database of run 02 (TAPS 12) went through the clock trees, global
routing, detailed routing, the ECO stage and the hand-off views, each stage
in its own session with 8 threads. Figures are from each stage's summary line,
with wires extracted, setup at SS and hold at FF. The flow was that of commit
da88c2a.

==============  ==========  =========  ==========  ========  =====
Stage           WNS SS      TNS SS     Hold FF     Overflow  DRC
==============  ==========  =========  ==========  ========  =====
cts             +144.5 ps   0          +15.0 ps    n/a       n/a
groute          +144.4 ps   0          +15.0 ps    0         n/a
route           +171.0 ps   0          +13.1 ps    n/a       907
==============  ==========  =========  ==========  ========  =====

The tree of ``clk`` has 4,178 sinks and 186 buffers, with 212 to 230 ps of
insertion delay and 18 ps of skew. The tree of ``ring_clk`` has 13 buffers
and 9 ps of skew. Hold repair added 628 buffers in the functional scene and
226 for the shift paths.

Global routing first left two edges over capacity above the ``_hi`` record
macros, where M6 is the only east-west layer. The capacity reserve was kept
at 0.25 on M2 to M4 and lowered to 0.10 on M5 to M7, which cleared it.

Failures. The 907 markers of the router's check are all on the power grid or
at the macros, and a sign-off run of the layout and deck checks gave three
faults:

- drc, V6.S.1-2-3, 1,170 markers: the stacked vias from M2 to M9 under the
  M9 straps stand too close.
- drc, V8.W.1, 288 markers: the grid's V8 cuts are not the standard size.
- electrical, port_buffers: 129 switching ports have no buffer.

The router also found 435 M4 spacing markers where ``u_coef_hi`` ends 20 nm
before the ``_lo`` record macros begin.

Fix. The grid's via cut pitch, the gap between the coefficient and record
blocks, and port buffers in placement are taken up in run 04.
