Runs
====

One row for each run that decided something. Timing is setup at SS (0.63 V,
100 C) with 5% OCV and 30 ps uncertainty, clocks ideal, wires estimated from
placement. Hold, global-route overflow and DRC are not measured before the
clock tree and routing. From the clock tree on, clocks are propagated, hold
is at FF, and the sign-off row times extracted parasitics (see
``slice_route.rst``).

========================  =======  =========  ===========  ========  ===========  =====  ========  ====  ==================================
Run                       Commit   Level      Stage        WNS (ps)  TNS (ps)     Hold   Overflow  DRC   Area
========================  =======  =========  ===========  ========  ===========  =====  ========  ====  ==================================
slice-place-stash24       7506075  idt_slice  placement    +2.5      0            --     --        --    15,447 cells, 52.1% of 172.5 x 95
slice-place-stash30       eda94bb  idt_slice  placement    +1.3      0            --     --        --    17,186 cells, 52.0% of 179.5 x 95
slice-place-ingress700    ea7e51f  idt_slice  placement    +1.4      0            --     --        --    17,217 cells, 52.0% of 179.5 x 95
slice-cts                 c44067d  idt_slice  clock tree   -118.5    -954         +8.2   --        --    21,070 cells, 54.5% of 179.5 x 95
slice-grt                 c44067d  idt_slice  global       -87.2     -87          +10.0  0         --    21,562 cells, 54.7% of 179.5 x 95
slice-route               9ea972f  idt_slice  detailed     --        --           --     --        0     21,562 cells, 54.7% of 179.5 x 95
slice-final               9ea972f  idt_slice  finishing    -73.5     -558         -2.8   --        0     21,562 cells, 54.7% of 179.5 x 95
signoff-idt_slice-1       9ea972f  idt_slice  sign-off     -92.0     -945         -1.1   --        0     21,562 cells, 54.7% of 179.5 x 95
slice-place-2             647cfce  idt_slice  placement    +4.1      0            --     --        --    17,338 cells, 52.0% of 179.5 x 95
slice-cts-2               647cfce  idt_slice  clock tree   -23.7     -294         +3.8   --        --    21,012 cells, 54.9% of 179.5 x 95
slice-grt-2               647cfce  idt_slice  global       -20.1     -365         --     --        --    21,261 cells, 55.1% of 179.5 x 95
slice-place-3             916b5f7  idt_slice  placement    +2.0      0            --     --        --    16,899 cells, 48.9% of 190.08 x 95
slice-cts-3               916b5f7  idt_slice  clock tree   +1.7      0            +4.0   --        --    20,550 cells, 51.6% of 190.08 x 95
slice-grt-3               916b5f7  idt_slice  global       -2.8      -10          +7.9   0         --    20,732 cells, 51.7% of 190.08 x 95
slice-route-3             916b5f7  idt_slice  detailed     --        --           --     --        0     20,732 cells, 51.7% of 190.08 x 95
slice-eco-3               30594aa  idt_slice  ECO          +1.2      0            +1.8   --        --    20,732 cells before the ECO
slice-eco-3b              f3f7ddf  idt_slice  ECO          +2.1      0            +4.7   --        0     20,740 cells, full reroute from guides
signoff-idt_slice-2       f3f7ddf  idt_slice  sign-off     --        --           --     --        --    netlist refused (net and cell names)
signoff-idt_slice-3       1dde931  idt_slice  sign-off     +10.0     0            +1.8   --        0     SIGNOFF PASS, 28 checks
slice-eco-4               49ccc9d  idt_slice  ECO          +1.9      0            +4.8   --        0     rebuild from an empty build/
signoff-idt_slice-4       49ccc9d  idt_slice  sign-off     +8.8      0            +1.9   --        0     SIGNOFF PASS, 28 checks
slice-place-5             2e18d29  idt_slice  placement    +2.0      0            --     --        --    16,899 cells, pin pieces, as slice-place-3
slice-cts-5               2e18d29  idt_slice  clock tree   +1.7      0            --     --        --    20,550 cells, as slice-cts-3
slice-grt-5               2e18d29  idt_slice  global       -2.8      -10          --     0         --    20,732 cells, 51.7%, as slice-grt-3
slice-route-5             2e18d29  idt_slice  detailed     --        --           --     --        0     under a load of 20 to 36 on 15 cores
slice-eco-5               2e18d29  idt_slice  ECO          -0.2      -0.2         +5.4   --        0     20,748 cells, full reroute in 2 h 47 min
signoff-idt_slice-5       dc1455e  idt_slice  sign-off     +8.9      0            +2.7   --        0     SIGNOFF PASS, 28 checks; drop 0.30%
top-place-1               7d90117  idt_top    placement    -540.5    -194,149     --     --        --    19,474 cells, 57.0% of the L
top-place-4               441beee  idt_top    placement    -2,196.0  -139,148     --     --        --    19,064 cells, 57.3% of the L
top-place-5b              6787d24  idt_top    placement    -640.8    -21,831      --     --        --    20,251 cells, 57.3% of the L
top-place-6               6787d24  idt_top    placement    -1,701.4  -695,038     --     --        --    23,377 cells, 57.5% of the L
top-place-8               4101d7f  idt_top    placement    -749.5    -287,160     --     --        --    21,201 cells, 57.3% of the L
top-place-9               4101d7f  idt_top    placement    -422.5    -1,318       --     --        --    --
top-place-10              a0d0ce1  idt_top    placement    -44.3     -702         --     --        --    19,725 cells, 57.1% of the L
top-cts-1                 55a4067  idt_top    clock tree   -72.3     -295         --     --        --    25,205 cells, 57.6% of the L
top-grt-1                 55a4067  idt_top    global rte   stopped   --           --     720,074   --    overflow after 15 rounds, see top_route.rst
top-cts-2                 b190f14  idt_top    clock tree   -51.1     -108         --     --        --    north channel, 10% derates
top-grt-2                 b190f14  idt_top    global rte   stopped   --           --     no count  --    overflow after 33 rounds, see top_route.rst
top-place-11              03ef57d  idt_top    placement    -70.1     -3,594       --     --        --    M7 open over the slices, density 0.35
top-cts-3                 03ef57d  idt_top    clock tree   -56.5     -269         --     --        --    see top_route.rst
top-grt-3                 03ef57d  idt_top    global rte   -16.3     -32          +10.0  0         --    25,734 cells, 56.5% of the L
top-route-3               03ef57d  idt_top    detailed     --        --           --     --        0     97 minutes
top-final-3               03ef57d  idt_top    finishing    -48.4     -347         -5.1   --        0     extracted, flow's own figures
signoff-idt_top-1         03ef57d  idt_top    sign-off     -34.9     --           -8.9   --        fail  FAIL, 43,055 V6 DRC markers, see top_route.rst
top-place-12              49ccc9d  idt_top    placement    -71.3     -3,699       --     --        --    19,805 cells, M7 at 1.2x capacitance
top-cts-4                 49ccc9d  idt_top    clock tree   -63.4     -104         --     --        --    25,289 cells, hold margin 15 ps
top-grt-4                 49ccc9d  idt_top    global rte   -53.5     -54          +15.0  0         --    28,197 cells, 56.6% of the L
top-route-4               49ccc9d  idt_top    detailed     --        --           --     --        0     110 minutes
top-final-4               49ccc9d  idt_top    finishing    -42.7     -63          --     --        0     extracted, flow's own figures
signoff-idt_top-2         49ccc9d  idt_top    sign-off     -40.2     -51          -12.1  --        pass  FAIL: slack, slew, ports, IR
top-place-early-1         84ac47b  idt_top    placement    -992.3    -1,106,018   --     --        --    21,551 cells, early slice views (not comparable); drop 0.95% VDD
top-place-prov-1          7d2eece  idt_top    placement    -82.8     -4,794       --     --        --    20,565 cells, routed-slice views; drop 7.23% VDD
top-cts-prov-1            7d2eece  idt_top    clock tree   -63.3     -2,230       --     --        --    22,544 cells, egress of slice 7
top-cts-prov-2            7d2eece  idt_top    clock tree   -348.3    -60,865      --     --        --    26,185 cells, trial: a repeater every 220 um
top-place-prov-3          7d2eece  idt_top    placement    -85.2     -4,863       --     --        --    20,709 cells, trial: rows cut 2 um; drop 2.43%
top-cts-prov-3            7d2eece  idt_top    clock tree   -57.6     -1,316       --     --        --    22,916 cells, as top-place-prov-3
top-place-prov-4          158a9c5  idt_top    placement    -85.2     -4,863       --     --        --    20,709 cells; drop 1.00% VDD, 1.11% VSS
top-place-13              158a9c5  idt_top    placement    -61.5     -1,786       --     --        --    20,371 cells, final slice views; drop 0.74% VDD, 0.96% VSS
top-cts-5                 158a9c5  idt_top    clock tree   -82.5     -219         --     --        --    22,557 cells, 1,132 hold buffers
top-grt-5                 158a9c5  idt_top    global rte   -81.8     -206         --     0         --    25,601 cells, 56.6% of the L
slice-cts-scan            537b19b  idt_slice  clock tree   -16.8     -449         --     --        --    20,645 cells, trial: scan budgets with the top's wire
slice-cts-6               1b204dc  idt_slice  clock tree   -16.8     -449         --     --        --    20,645 cells, 51.6% of 190.08 x 95
slice-grt-6               1b204dc  idt_slice  global       +0.1      0            --     0         --    20,852 cells, 51.8% of 190.08 x 95
slice-route-6             1b204dc  idt_slice  detailed     --        --           --     --        0     20,852 cells; 2 h 37 min, 7 iterations
slice-grt-7               8793575  idt_slice  global       -24.6     -61          --     0         --    20,856 cells, 51.8%; fixed stage names
slice-route-7             fe321e8  idt_slice  detailed     --        --           --     --        0     20,856 cells; 1 h 31 min on 12 threads
slice-eco-7               fe321e8  idt_slice  ECO          -2.5      -2.5         +0.7   --        0     extracted: -9.0 / -7.6 ps before; whole reroute
signoff-idt_slice-6       fe321e8  idt_slice  sign-off     -20.4     -54.3        +5.1   --        0     FAIL on setup only (13 ingress endpoints)
slice-eco-7b              fa37456  idt_slice  ECO          -4.6      -30.9        +4.6   --        0     trial; extracted: -27.7 / -0.4 ps before
top-route-6               68bb0b3  idt_top    detailed     --        --           --     --        37    stopped by memory in iteration 9
top-place-14              fe321e8  idt_top    placement    -62.7     -846         --     --        --    20,323 cells, 56.3%; slice of slice-eco-7
top-cts-7                 fe321e8  idt_top    clock tree   -13.0     -62          --     --        --    22,305 cells, 932 hold buffers
top-grt-7                 fe321e8  idt_top    global rte   -56.4     -1,033       --     0         --    24,659 cells, 56.6%; ingress of slice 1
top-grt-7-ports           fe321e8  idt_top    report       --        --           --     --        --    slack by slice and pin group (top_grt7_ports.csv)
slice-eco-8               11f14b0  idt_slice  ECO          +7.4      0            +0.6   --        0     extracted: -27.7 / -0.4 ps before; L0 gate slowed
signoff-idt_slice-7       d61efc6  idt_slice  sign-off     +7.4      0            +0.1   --        0     FAIL only on its stale pending row; all else passes
signoff-idt_slice-8       63e5450  idt_slice  sign-off     +7.4      0            +0.1   --        0     SIGNOFF PASS (28 checks), 812 s on 9 jobs
top-cts-8                 d61efc6  idt_top    clock tree   -14.1     -52          --     --        --    trial on top-place-14; 22,323 cells, 943 hold buffers
top-grt-8                 d61efc6  idt_top    global rte   +1.8      0            +15.0  0         --    trial; 24,630 cells (top_grt8_trial_ports.csv)
top-place-15              d61efc6  idt_top    placement    -64.1     -799         --     --        --    20,509 cells, 56.3%; slice of slice-eco-8
top-cts-9                 d61efc6  idt_top    clock tree   -24.2     -107         --     --        --    22,628 cells, 1,047 hold buffers; slice 7 egress
top-grt-9                 d61efc6  idt_top    global rte   +35.9     0            +15.0  0         --    25,021 cells, 56.6% (top_grt9_ports.csv)
top-route-9               d61efc6  idt_top    detailed     --        --           --     --        69    not finished: 69 after iteration 5, 2 h 7 min
top-route-10              d61efc6  idt_top    detailed     --        --           --     --        0     2 h 22 min on 12 threads; first 6 iterations as top-route-9
top-eco-10                43c916d  idt_top    ECO          -4.6      -4.6         +10.3  --        0     extracted: -25.1 / +1.3 ps before; 6 slew misses left
top-final-10              43c916d  idt_top    finishing    -5.5      -5.5         --     --        0     extracted, flow's own figures; egress of slice 7
own-10                    43c916d  both       own checks   -46.1     --           -1.6   --        --    flat timing and scan shift fail, targets pass
top-final-10-probe        df9237d  idt_top    report       --        --           --     --        --    slice pins: 239 over 320 ps of slew at SS
top-place-16-trial        df9237d  idt_top    placement    -64.1     -798.6       --     --        --    trial: slice pins limited to 320 ps; 185 left over
top-gpl-16                7d9d911  idt_top    global plc   --        --           --     --        --    failed: GPL-0305 after 3,740 iterations
top-gpl-16a               7d9d911  idt_top    global plc   -120.3    --           --     --        --    trial: floorplan of c022f87; blew up, caught
top-gpl-16b               7d9d911  idt_top    global plc   -125.9    --           --     --        --    trial: no slew limit; blew up, caught
top-gpl-16c               7d9d911  idt_top    global plc   --        --           --     --        --    trial: repairs not kept; blew up, caught
top-gpl-16d               7d9d911  idt_top    global plc   -125.9    --           --     --        --    trial: one timing step; blew up, caught
top-gpl-16e               7d9d911  idt_top    global plc   -144.9    --           --     --        --    trial: stopped at overflow 0.25, no blow-up
top-place-16e-a           7d9d911  idt_top    placement    -65.0     --           --     --        --    trial on 16e: 190 slice pins over 320 ps
top-place-16e-b           7d9d911  idt_top    placement    -65.2     --           --     --        --    trial on 16e, estimate after the fences: none
top-gpl-17                e8d583b  idt_top    global plc   -186.8    -8,978       --     --        --    20,698 cells; stopped at overflow 0.240
top-place-17              e8d583b  idt_top    placement    -64.4     -802         --     --        --    24,360 cells, 56.5%; 3,662 repair buffers
top-cts-17                e8d583b  idt_top    clock tree   +16.7     0            +12.1  --        --    26,573 cells, 1,109 hold buffers
top-grt-17                e8d583b  idt_top    global rte   +4.2      0            +15.0  0         --    27,783 cells, 56.7%; setup into slices timed 30 ps short
top-grt-17-ports          e8d583b  idt_top    report       --        --           --     --        --    slack by slice and pin group (top_grt17_ports.csv)
top-route-17              e8d583b  idt_top    detailed     --        --           --     --        --    cut: 14,634, 3,568, 3,080 after iterations 0 to 2
slice-place-9             a3fbfb5  idt_slice  placement    +1.4      0            --     --        --    16,884 cells, 48.9%; new machine
slice-cts-9               a3fbfb5  idt_slice  clock tree   -16.8     -449         --     --        --    20,645 cells, as slice-cts-6
slice-grt-9               a3fbfb5  idt_slice  global       -24.6     -61          --     0         --    20,856 cells, 51.8%, as slice-grt-7
slice-route-9             a3fbfb5  idt_slice  detailed     --        --           --     --        0     41 min 52 s on 12 threads; parted from route-7
slice-eco-9               a3fbfb5  idt_slice  ECO          +2.8      0            +3.8   --        0     extracted: -27.1 / -1.2 ps before; whole reroute
signoff-idt_slice-9       21c8c61  idt_slice  sign-off     +2.8      0            +0.4   --        0     SIGNOFF PASS (28 checks), 470 s on 6 jobs
top-gpl-18                21c8c61  idt_top    global plc   -252.3    -11,411      --     --        --    20,699 cells; slice pins with setup uncertainty
top-place-18              21c8c61  idt_top    placement    -64.8     -801         --     --        --    24,373 cells, 56.5%
top-cts-18                21c8c61  idt_top    clock tree   +2.5      0            +15.0  --        --    25,761 cells, 314 hold buffers
top-grt-18                21c8c61  idt_top    global rte   -29.8     -30          +15.0  0         --    26,098 cells; u_slice1/scan_in[0], wire on M2
top-route-18              21c8c61  idt_top    detailed     --        --           --     --        --    stopped in its first pass for the -19 build
top-place-19              2190e9e  idt_top    placement    -64.8     -800         --     --        --    24,373 cells; same input as -18, TNS differs
top-cts-19                2190e9e  idt_top    clock tree   +2.5      0            +15.0  --        --    25,767 cells, 318 hold buffers; slices 1, 7 later
top-grt-19                2190e9e  idt_top    global rte   +2.6      0            +15.0  0         --    26,202 cells, 56.7%
top-grt-19-ports          2190e9e  idt_top    report       --        --           --     --        --    global-route wires (top_grt19_ports.csv)
top-route-19              2190e9e  idt_top    detailed     --        --           --     --        0     1 h 41 min on 12 threads, 17 iterations, 37 GB
top-eco-19                2190e9e  idt_top    ECO          -69.5     -111         +10.3  --        --    stopped on DRT-1231; extracted: -93.1 / +1.2 ps before
top-eco-19b               26756a3  idt_top    ECO          --        --           --     --        108   retry worked; route held at 108 markers, ended
top-grt-19ra              6ed4eae  idt_top    global rte   +0.1      0            +15.0  0         --    resistance-aware, by hand on top-cts-19
top-place-20              e097224  idt_top    placement    -64.8     -801         --     --        --    24,373 cells; the -19 input, rebuilt from floorplan
top-cts-20                e097224  idt_top    clock tree   +2.5      0            +15.0  --        --    25,767 cells, 318 hold buffers
top-grt-20                e097224  idt_top    global rte   +1.5      0            +15.1  0         --    26,001 cells, 56.6%; resistance-aware
top-grt-20-ports          e097224  idt_top    report       --        --           --     --        --    global-route wires (top_grt20_ports.csv)
top-grt-20lane            57eef20  idt_top    global rte   +0.9      0            +15.2  0         --    26,667 cells; egress_lanes.patch (lanes, slices 6, 7)
top-route-20              e097224  idt_top    detailed     --        --           --     --        9     3 h 48 min, 64 iterations, held at 9 to 27; 42.0 GB
top-eco-20                ac2b071  idt_top    ECO          -4.3      -4           +10.3  --        82    after repair; extracted -120.4 / -0.6 before; ended
top-eco-20b               9c3fc02  idt_top    ECO          -7.7      -18          +10.4  --        14    extracted after; 13 passes in 2 h 18 min
top-final-20              9c3fc02  idt_top    finishing    -7.7      -18          --     --        14    26,011 cells; from top-eco-20b
signoff-idt_top-4         9c3fc02  idt_top    sign-off     -7.7      -17.6        +11.9  --        14    --only, no DRC: FAIL routing, lvs
signoff-idt_top-4-drc     9c3fc02  idt_top    sign-off     --        --           --     --        --    --only drc: PASS, 542 of 2,706 windows, 82 min
own-20                    9c3fc02  both       own checks   -15.0     --           +3.4   --        --    flat timing FAIL; scan, IR split PASS
top-fix-20                50d6493  idt_top    fix          --        --           --     --        56    flow/fix.tcl on top-eco-20b; ended in pass 10
top-fix-21                7e4ddf0  idt_top    fix          -5.1      -6           +10.4  --        41    guarded M7 tracks; 12 passes in 1 h 52 min
top-final-21              7e4ddf0  idt_top    finishing    -5.1      -6           --     --        41    from top-fix-21
signoff-idt_top-5         7e4ddf0  idt_top    sign-off     -5.1      -6.2         +11.8  --        41    --only, no DRC: routing, lvs (rails joined) open
own-21                    7e4ddf0  both       own checks   -5.1      --           +3.4   --        --    flat timing FAIL; scan, targets, reset PASS
signoff-idt_top-5-drc     7e4ddf0  idt_top    sign-off     --        --           --     --        --    --only drc: PASS, 542 of 2,706 windows
signoff-idt_top-5-views   72e0463  idt_top    sign-off     -5.1      -9.8         +11.8  --        --    --only slack, slice views of d088633: 6 endpoints
top-place-22              72e0463  idt_top    placement    -64.6     -801         --     --        --    24,419 cells; slice views of d088633, guards
top-cts-22                72e0463  idt_top    clock tree   -60.6     -587         +15.0  --        --    26,922 cells, 1,427 hold buffers; eg7_hdr[15]
top-grt-22                72e0463  idt_top    global rte   +1.0      0            +14.9  0         --    27,385 cells, 56.7%
top-cts-23                e9340bf  idt_top    clock tree   -60.6     -587         +15.0  --        --    26,136 cells, 641 hold buffers; no slice-pin margin
top-grt-23                e9340bf  idt_top    global rte   +0.8      0            +15.0  0         --    26,409 cells, 56.7%
slice-place-10            3f76522  idt_slice  placement    +3.1      0            --     --        --    16,941 cells; new hash matrices, ring node mends
slice-cts-10              3f76522  idt_slice  clock tree   -24.7     -37          -7.5   --        --    20,429 cells, 51.5%
slice-grt-10              3f76522  idt_slice  global       -49.0     -1,304       --     0         --    reference register picked without wires; stopped
slice-grt-10b             14764f3  idt_slice  global       -30.5     -273         -4.1   0         --    20,636 cells; SDC read on the global routes
slice-route-10            14764f3  idt_slice  detailed     --        --           --     --        0     49 min 52 s on 12 threads, peak 14.2 GB
slice-eco-10              14764f3  idt_slice  ECO          +4.0      0            +5.1   --        0     extracted: -30.0 / -6.6 ps before; 50 min reroute
signoff-idt_slice-10      15038d9  idt_slice  sign-off     +4.0      0            +5.1   --        0     FAIL shift hold -11.1 ps (scan_in[0]), ir VSS 0.556%
signoff-idt_slice-10b     15038d9  idt_slice  sign-off     +4.0      0            +5.1   --        0     shift SDC's scan_in minimum 20 ps, not committed: FAIL sdc, ir
slice-eco-11              dbfb508  idt_slice  ECO          +0.9      0            +5.2   --        0     2 more branch buffers on scan_in; 52 min 45 s reroute
signoff-idt_slice-11      dbfb508  idt_slice  sign-off     +0.9      0            +5.2   --        0     SIGNOFF OPEN (27 passed), ir VSS 0.557% pending
slice-place-12            27d3b2a  idt_slice  placement    +3.1      0            --     --        --    16,941 cells; channel rail with all its via stacks
slice-cts-12              27d3b2a  idt_slice  clock tree   -24.7     -37          -7.5   --        --    20,429 cells, as slice-cts-10
slice-grt-12              27d3b2a  idt_slice  global       -30.4     -272         -4.1   0         --    20,635 cells, 51.6%
slice-route-12            27d3b2a  idt_slice  detailed     --        --           --     --        --    stopped at 2,209 markers after 2 passes (32 min) for the session's end
slice-route-12b           27d3b2a  idt_slice  detailed     --        --           --     --        0     1 h 0 min 51 s on 12 threads, peak 13.9 GB
slice-eco-12              27d3b2a  idt_slice  ECO          -2.0      -2           +4.1   --        0     extracted: -31.6 / -4.4 ps before; repair's own +6.0; 57 min reroute
slice-final-12-ir         27d3b2a  idt_slice  sign-off ir  --        --           --     --        --    signoff --only ir (tree of b77404a): VSS 0.314%, VDD 0.346%; only the pending row fails
slice-eco-13              9c7b800  idt_slice  ECO          +5.4      0            +4.6   --        0     from slice-route-12b; repair aims at +15 (own +8.9); 34 resized; 53 min reroute
signoff-idt_slice-13      5c9ec83  idt_slice  sign-off     +5.4      0            +5.2   --        0     SIGNOFF PASS, 28 checks; ir VSS 0.314%, VDD 0.346%; 52.73 mW; port skew 21.9 ps
slice-grt-14              3a55ed8  idt_slice  global       -30.4     -272         --     0         --    20,635 cells, 51.6%; from an empty build/, figures of slice-grt-12
slice-route-14            3a55ed8  idt_slice  detailed     --        --           --     --        0     39 min 16 s on 12 threads, peak 14.0 GB; another route than slice-route-12b
slice-eco-14              3a55ed8  idt_slice  ECO          -25.7     -26          +3.9   --        0     -29.9 / -3.5 ps before; repair's own +12.8; in_hdr[8] to l0_key_reg[8] after the reroute
slice-trim-14             3a980db  idt_slice  trim         +8.0      0            +5.5   --        0     3 threshold-voltage swaps on slice-eco-14, no routing
signoff-idt_slice-14      3a980db  idt_slice  sign-off     +10.6     0            +5.5   --        0     SIGNOFF PASS, 28 checks; ir VSS 0.314%, VDD 0.346%; 52.73 mW; port skew 22.5 ps
top-place-24              15038d9  idt_top    placement    -26.6     -177         --     --        --    24,529 cells, 56.5%; on the slice of slice-eco-10
top-cts-24                15038d9  idt_top    clock tree   -41.9     -925         +12.6  --        --    26,803 cells, 1,229 hold buffers
top-grt-24                15038d9  idt_top    global rte   +8.9      0            +15.1  0         --    27,022 cells, 56.7%; SDC read on the routes
top-place-25              5c9ec83  idt_top    placement    -19.3     -94          --     --        --    24,560 cells, 56.5%; on the slice of signoff-idt_slice-13
top-cts-25                5c9ec83  idt_top    clock tree   -22.6     -127         +13.2  --        --    26,635 cells, 1,018 hold buffers
top-grt-25                5c9ec83  idt_top    global rte   +3.0      0            +15.4  0         --    26,862 cells, 56.7%; drop estimate 1.07% VDD, 1.00% VSS
top-route-25              5c9ec83  idt_top    detailed     --        --           --     --        --    stopped in pass 8 (11 markers at 80%; 38 after passes 6 and 7) at 1 h 49 min for the session's end; peak 22.1 GB
top-route-25b             d3782c4  idt_top    detailed     --        --           --     --        0     stage inputs of 5c9ec83, from top-grt-25; 2 h 3 min, 34 passes, 0 markers; peak 25.1 GB
top-eco-25                2e02457  idt_top    ECO          -32.0     -59.2        +9.8   --        0     from top-route-25b, -116.0 before; aim +15: 338 resized, 124 hold buffers, 738 nets; 2 h 19 min
top-final-25              2f0214f  idt_top    finishing    -36.3     -93.0        --     --        0     finished from top-eco-25; the 9 endpoints under 0 are all slice 7's egress
signoff-idt_top-6         2f0214f  idt_top    sign-off     -36.7     -95.9        +12.4  --        0     --only, no DRC or function checks, 42 min: fails only output_setup/func/SS; LVS, rules pass
own-25                    2f0214f  idt_top    own checks   -16.5     --           +2.0   --        --    flat setup misses at SS (3 endpoints); hold +10.5 at SS; scan, targets, reset pass
top-eco-26                c2c9055  idt_top    ECO          --        --           --     --        200   from top-route-25b, repairs as top-eco-25, 206 spaced nets; stopped in pass 8 after 3 h 2 min of routing
signoff-idt_top-7         7606834  idt_top    sign-off     -36.7     -95.9        +12.4  --        0     whole run on top-final-25, 14 jobs, 51 min: SIGNOFF OPEN, 28 pass; output_setup/func/SS pending
top-eco-27                6249ff4  idt_top    ECO          -17.9     -31.4        +10.0  --        119   from top-route-25b, repairs as top-eco-25, 151 spaced nets; 13 passes, 3 h 44 min of routing
top-final-27              6249ff4  idt_top    finishing    -22.3     -35.8        --     --        119   8 of top-final-25's 9 failing egress ports met; eg7_hdr[106] -22.3; not signed off
top-place-28              3a980db  idt_top    placement    -15.2     -84          --     --        --    24,645 cells, 56.5%; on the slice of signoff-idt_slice-14, from an empty build/
top-cts-28                3a980db  idt_top    clock tree   -17.7     -116         --     --        --    26,553 cells
top-grt-28                3a980db  idt_top    global rte   +1.3      0            --     0         --    26,777 cells, 56.7%; drop estimate 1.01% VDD, 0.95% VSS
top-route-28              3a980db  idt_top    detailed     --        --           --     --        55    stopped in pass 25 at 4 h 7 min for the session's end; markers 24,643, 8,662, 8,451, 1,783 after passes 0 to 3
top-route-28b             3a980db  idt_top    detailed     --        --           --     --        0     from top-grt-28: 0 markers after pass 46, 4 h 59 min on twelve threads, peak 30.8 GB; the ECO's extraction before its repairs: -141.5 ps at SS on 304 endpoints, hold +7.8 ps at FF
========================  =======  =========  ===========  ========  ===========  =====  ========  ====  ==================================

The ``top-place-early-1`` row is the new power grid and port buffers placed
with early slice views (abstract and timing of the placed slice, ideal
clocks inside), whose timing means nothing for sign-off; it gives the flow's
drop estimate of ``runs/top_power.rst``.

The ``-prov`` rows place the top with provisional views of the routed slice
before its ECO stage (its detailed route and the extraction that the ECO
starts from), to judge the grid and the top's paths ahead of the final views;
rows marked trial ran scripts that were changed on top of the named commit
(``runs/top_place.rst``, ``runs/top_power.rst``).

The ``slice-eco-3`` row gives the extracted timing that the ECO found on the
routed database, before its repairs, and ``slice-eco-3b`` the same after
them (see ``slice_route.rst``).

The ``-6`` slice rows build the slice with the scan budgets that carry the
top's wire (1b204dc); ``slice-cts-6`` gives the same figures as the
``slice-cts-scan`` trial. ``top-route-6`` was ended by the kernel's
out-of-memory killer with 37 router markers left (``top_route.rst``).

``top-grt-7-ports`` reads the database of ``top-grt-7`` with placement
estimates through ``flow/check/slice_ports.tcl`` (the script as committed
with the row) and writes ``top_grt7_ports.csv``, the worst slack through each
group of each slice's pins; the plan's section on slice clocks at the top
uses it.

``top-cts-8`` and ``top-grt-8`` are trials of d61efc6 in a worktree: the
clock tree and global route stages run by hand from the database of
``top-place-14`` (placement has no part in the change), on the slice views
of ``slice-eco-7``, with the slices of column 1 clocked later
(``top_route.rst``).

``own-10`` is ``make -k flat-timing targets scan-shift-idt_top`` on the
final databases of ``top-final-10`` and of the slice of
``signoff-idt_slice-8``. Its WNS is flat setup at SS, and its hold is flat
hold at FF (``top_route.rst``).

``top-final-10-probe`` reads the final top of ``top-final-10`` in scratch
sessions: slews at the slices' input pins, the wires of slice 7's egress,
and hold through the slice model with more uncertainty at a slice's clock
pin. ``top-place-16-trial`` runs the place stage of df9237d on the global
placement of c022f87 with slice models that limit their inputs to 320 ps.
``top-gpl-16`` is the first build of 7d9d911 (``make``); the ``top-gpl-16``
letters are scratch runs of its global placement stage on seven threads
instead of eight, each with the one change named, and ``top-place-16e``
runs the place stage on the result of ``top-gpl-16e``, as committed in
7d9d911 (``-a``) and with the estimate of c9e6af4 (``-b``). The worst
slack of ``top-gpl-16c`` (-11,086 ps) is that of unbuffered wires and says
nothing. All are in ``top_route.rst``.

The ``-17`` rows are the top of e8d583b built by make from its floorplan.
Their setup at the slices' inputs is timed without uncertainty (see
``top_route.rst``), so those paths read up to 30 ps better than the SDC
gives; a scratch session on the database of ``top-grt-17`` with the SDC's
uncertainty at those pins reads its worst slice input at +1.1 ps.

Length of a whole ``make signoff`` from an empty ``build/``, added up from
the stages on record, since none has run whole on the current flow: the
slice's detailed route 1 h 31 min (``slice-route-7``) and its ECO's
reroute 1 h 15 min (``slice-eco-8``); the top from floorplan to global
route 1 h 32 min (12:58 to 14:30 for the ``-17`` rows), its detailed route
2 h 22 min (``top-route-10``), its ECO about 1 h 35 min with 1 h 28 min of
routing (``top-eco-10``), finishing and views 11 min; the top's sign-off,
whose DRC judged 236 of 542 windows in 75 minutes (``signoff-idt_top-3``),
at least 2 h 50 min. With the slice's earlier stages that is more than
eleven hours in sequence, and a working session ends at eight.

On the new machine of 2026-12-25 the same stages ran faster: the slice from
synthesis to its views in 1 h 32 min (16:47 to 18:19, its detailed route
42 min and its ECO about 35 min), its sign-off in 470 s, the top from
floorplan to global route in 16 min and its detailed route in 1 h 41 min.
The top's ECO, finishing and sign-off were not timed there in this
session.

The detailed route of ``top-grt-17`` (``top-route-17``) was cut in its
fourth iteration when the machine it ran on was shut down, and every
database of ``build/`` went with it. The ``-9`` slice rows are the start
of the rebuild from an empty ``build/`` on a new machine of the same kind.
Their stage inputs are those of the signed-off slice (63e5450): no slice
stage script, constraint or RTL file has changed since, only the views
step (``flow/liberty.tcl``). Both rows give the figures of ``slice-cts-6``
and ``slice-grt-7`` exactly; the rest of that build is in
``repeatability.rst``.

``signoff-idt_slice-9`` signs off the rebuilt slice (the slice content of
a3fbfb5, run from 21c8c61): setup +2.8 ps at SS, hold +0.38 ps at FF,
static drop 0.334% on VDD and 0.360% on VSS against 0.5%, port skew
18.6 ps, 53.05 mW. The ``-18`` top rows are the top of ef5bdfa, whose
stages time setup into the slices with the SDC's uncertainty, built on that
slice; the ``-19`` rows the same top with slice 1's clock pin 90 ps and
slice 7's 20 ps later than the tree leaves them (2190e9e; see
``top_route.rst``). The ``-19`` stages ran in a worktree of 2190e9e's stage
inputs and were copied into ``build/``, where their content stamps matched.
Its floorplan and global placement have the sha256 of the ``-18`` ones; its
placement differs from ``top-place-18`` (TNS -800.4 against -801.1 ps) on
the same input, so the top's place stage does not repeat exactly.

Function runs (``signoff run --only``) are in ``function.rst``.
