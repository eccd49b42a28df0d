Runs
====

Each row is a run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates unless noted; hold is the worst of all
corners. Area is the standard-cell area without the SRAMs.

=============================== ============ ========= ======= ======= ========== ===== ========== =====================
run                             stage        WNS ns    TNS ns  hold ns overflow   DRC   cell area  record
=============================== ============ ========= ======= ======= ========== ===== ========== =====================
synthesis, first RTL            synthesis    -1.87     -344    --      --         --    0.750 mm2  ``synthesis-first.rst``
synthesis, restaged RTL         synthesis    -0.84     -11.6   --      --         --    0.726 mm2  ``synthesis-first.rst``
layout of ``becceda``           placement    +1.13     0       --      0          --    --         ``layout-first.rst``
layout of ``becceda``           routing      +1.59     0       +0.066  0          0     --         ``layout-first.rst``
sign-off 1 of ``becceda``       sign-off     +1.562    0       +0.063  0          0     0.913 mm2  ``signoff-1.rst``
sign-off 2 of ``becceda``       sign-off     +1.562    0       +0.063  0          0     0.913 mm2  ``signoff-2.rst``
sign-off 3 of ``becceda``       sign-off     +1.562    0       +0.063  0          0     0.913 mm2  ``signoff-3.rst``
passed stripes, first layout    placement    +1.183    0       --      0          --    --         ``underrun.rst``
sign-off 4, first layout        sign-off     +1.535    0       +0.071  0          0     0.915 mm2  ``signoff-4.rst``
passed stripes, pin buffers     placement    +1.070    0       --      0          --    --         ``underrun.rst``
sign-off 5, final layout        sign-off     +1.199    0       +0.047  0          0     0.915 mm2  ``signoff-5.rst``
``make signoff``, clean         sign-off     +1.199    0       +0.047  0          0     0.915 mm2  ``release-1.0.rst``
release 1.0 run                 sign-off     +1.199    0       +0.047  0          0     0.915 mm2  ``release-1.0.rst``
extra DRC rules, final layout   DRC          --        --      --      --         0     --         ``extra-drc.rst``
ECO 1.1, first sign-off         sign-off     +1.197    0       +0.048  0          0     0.917 mm2  ``eco1.rst``
ECO 1.1, second sign-off        sign-off     +1.198    0       +0.049  0          0     0.917 mm2  ``eco1.rst``
``make signoff``, clean, 1.1    sign-off     +1.198    0       +0.049  0          0     0.917 mm2  ``release-1.1.rst``
release 1.1 run                 sign-off     +1.198    0       +0.049  0          0     0.917 mm2  ``release-1.1.rst``
release 1.1 folded (P0)         sign-off     +1.562    0       +0.060  0          --    --         ``power-1.2.rst``
gated, first layout             global route -0.535    --      --      0          --    --         ``power-1.2.rst``
gated, second layout            global route --        --      --      1          --    --         ``power-1.2.rst``
gated, third layout (P1)        routing      +1.625    0       +0.075  0          0     --         ``power-1.2.rst``
SRAM clock leaves mended        sign-off     +1.535    0       +0.043  0          --    --         ``power-1.2.rst``
``make signoff``, clean, P2     sign-off     +1.629    0       +0.057  0          0     0.904 mm2  ``power-1.2.rst``
layout with 1.1's pins (P3)     sign-off     +1.368    0       +0.045  0          0     0.903 mm2  ``power-1.2.rst``
``make signoff``, clean, 1.2    sign-off     +1.368    0       +0.045  0          0     0.903 mm2  ``release-1.2.rst``
release 1.2 run                 sign-off     +1.368    0       +0.045  0          0     0.903 mm2  ``release-1.2.rst``
extra DRC rules, 1.2 layout     DRC          --        --      --      --         0     --         ``extra-drc.rst``
1.2 with the two-clock bench    sign-off     +1.368    0       +0.045  0          0     0.903 mm2  ``bench-two-clocks.rst``
1.2's layout timed at 8 ns      sign-off     -0.632    -148.6  +0.045  --         --    0.903 mm2  ``speed-2.0.rst``
2.0, one tap per tile SRAM      clock tree   --        --      --      --         --    --         ``speed-2.0.rst``
2.0, SRAM branch, first layout  sign-off     +0.353    0       +0.075  0          --    --         ``speed-2.0.rst``
2.0, limits with test free      sign-off     +0.335    0       +0.057  0          0     0.885 mm2  ``speed-2.0.rst``
2.0, 4 ns handshake bounds      sign-off     +0.378    0       +0.048  0          0     0.884 mm2  ``speed-2.0.rst``
``make signoff``, clean, 2.0    sign-off     +0.378    0       +0.048  0          0     0.884 mm2  ``release-2.0.rst``
release 2.0 run                 sign-off     +0.378    0       +0.048  0          0     0.884 mm2  ``release-2.0.rst``
extra DRC rules, 2.0 layout     DRC          --        --      --      --         0     --         ``extra-drc.rst``
2.0 layout at 10 ns, 100 MHz    sign-off     +1.308    0       +0.048  0          0     0.884 mm2  ``release-2.1.rst``
``make signoff``, clean, 2.1,   sign-off     +0.378    0       +0.048  0          0     0.884 mm2  ``release-2.1.rst``
125 MHz
``make signoff``, clean, 2.1,   sign-off     +1.308    0       +0.048  0          0     0.884 mm2  ``release-2.1.rst``
100 MHz
release 2.1 run, 125 MHz        sign-off     +0.378    0       +0.048  0          0     0.884 mm2  ``release-2.1.rst``
release 2.1 run, 100 MHz        sign-off     +1.308    0       +0.048  0          0     0.884 mm2  ``release-2.1.rst``
spares, 40 groups, 125 MHz      sign-off     +0.303    0       +0.031  0          0     0.897 mm2  ``release-2.2.rst``
spares, 40 groups, 100 MHz      sign-off     +1.469    0       +0.031  0          0     0.897 mm2  ``release-2.2.rst``
spares, 48 groups, first tree   clock tree   --        --      --      --         --    --         ``release-2.2.rst``
spares, 48 groups, 125 MHz      sign-off     +0.353    0       +0.044  0          0     0.900 mm2  ``release-2.2.rst``
extra DRC rules, 2.2 layout     DRC          --        --      --      --         0     --         ``extra-drc.rst``
``make signoff``, ``0164df1``,  sign-off     +0.353    0       +0.044  0          0     0.900 mm2  ``release-2.2.rst``
125 MHz
``make signoff``, ``0164df1``,  sign-off     +1.794    0       +0.044  0          0     0.900 mm2  ``release-2.2.rst``
100 MHz, record failed
``make signoff``, clean, 2.2,   sign-off     +0.353    0       +0.044  0          0     0.900 mm2  ``release-2.2.rst``
125 MHz
``make signoff``, clean, 2.2,   sign-off     +1.794    0       +0.044  0          0     0.900 mm2  ``release-2.2.rst``
100 MHz
release 2.2 run, 125 MHz        sign-off     +0.353    0       +0.044  0          0     0.900 mm2  ``release-2.2.rst``
release 2.2 run, 100 MHz        sign-off     +1.794    0       +0.044  0          0     0.900 mm2  ``release-2.2.rst``
ECO 2.3, first route (work      ECO route    +2.981    0       +0.092  0          0     0.900 mm2  ``eco2.rst``
build), new paths only
ECO 2.3, 125 MHz, ten checks    sign-off     +0.353    0       +0.044  0          0     0.900 mm2  ``eco2.rst``
(work build)
ECO 2.3, bench, first run       bench        --        --      --      --         --    --         ``eco2.rst``
under sign-off, failed
ECO 2.3, power run without      power        --        --      --      --         --    --         ``eco2.rst``
workload, failed
``make signoff``, clean, 2.3,   sign-off     +0.353    0       +0.044  0          0     0.900 mm2  ``release-2.3.rst``
2.2 at 125 MHz
``make signoff``, clean, 2.3,   sign-off     +1.794    0       +0.044  0          0     0.900 mm2  ``release-2.3.rst``
2.2 at 100 MHz
``make signoff``, clean, 2.3,   sign-off     +0.353    0       +0.044  0          0     0.900 mm2  ``release-2.3.rst``
ECO at 125 MHz
``make signoff``, clean, 2.3,   sign-off     +1.626    0       +0.044  0          0     0.900 mm2  ``release-2.3.rst``
ECO at 100 MHz
extra DRC rules, 2.3 layout     DRC          --        --      --      --         0     --         ``extra-drc.rst``
release 2.3 run, 125 MHz        sign-off     +0.353    0       +0.044  0          0     0.900 mm2  ``release-2.3.rst``
release 2.3 run, 100 MHz        sign-off     +1.626    0       +0.044  0          0     0.900 mm2  ``release-2.3.rst``
2.4 layout, first route         routing      +0.253    0       +0.069  0          0     --         ``release-2.4.rst``
2.4 layout, 125 MHz, UPDATE     sign-off     +0.219    0       +0.029  0          0     0.897 mm2  ``release-2.4.rst``
rows still pending, failed
2.4 layout, 100 MHz, UPDATE     sign-off     +1.530    0       +0.029  0          0     0.897 mm2  ``release-2.4.rst``
rows still pending, failed
``make signoff``, clean, 2.4,   sign-off     +0.219    0       +0.029  0          0     0.897 mm2  ``release-2.4.rst``
125 MHz
``make signoff``, clean, 2.4,   sign-off     +1.530    0       +0.029  0          0     0.897 mm2  ``release-2.4.rst``
100 MHz
extra DRC rules, 2.4 layout     DRC          --        --      --      --         0     --         ``extra-drc.rst``
release 2.4 run, 125 MHz        sign-off     +0.219    0       +0.029  0          0     0.897 mm2  ``release-2.4.rst``
release 2.4 run, 100 MHz        sign-off     +1.530    0       +0.029  0          0     0.897 mm2  ``release-2.4.rst``
=============================== ============ ========= ======= ======= ========== ===== ========== =====================

Synthesis timing uses ideal clocks and wire loads from fan-out, before any
repair. The layout rows come from the flow's own timing with the kit's
extraction rules; the sign-off row from the sign-off command, which extracts
afresh. ``layout.png`` is the routed layout of release 1.0, drawn by
``flow/layout_picture.tcl`` at 640 pixels from the final DEF,
``layout-1.1.png`` the ECO layout of release 1.1, ``layout-1.2.png`` the
layout of release 1.2, ``layout-2.0.png`` that of releases 2.0 and 2.1 and
``layout-2.2.png`` that of release 2.2, drawn by the same script,
``spares-2.2.png`` the layout of release 2.2 with its 48 spare cell groups
marked, drawn by ``flow/spare_picture.tcl`` at 1,200 pixels,
``layout-2.3.png`` the ECO layout of release 2.3 and ``eco-2.3.png`` its
used spares and their nets, drawn by ``flow/eco_picture.tcl`` at 900 pixels,
``layout-2.4.png`` the layout of release 2.4, drawn by
``flow/layout_picture.tcl`` at 1,200 pixels, and
``placed.png`` the placed layout of ``becceda``, drawn by ``flow/picture.tcl``.
