Runs
====

One row for each run that decided something. Timing is setup at SS (0.63 V,
100 C) with 5% OCV and 30 ps uncertainty, clocks ideal, wires estimated from
placement. Hold, global-route overflow and DRC are not measured before the
clock tree and routing.

========================  =======  =========  ===========  ========  ===========  =====  ========  ====  ==================================
Run                       Commit   Level      Stage        WNS (ps)  TNS (ps)     Hold   Overflow  DRC   Area
========================  =======  =========  ===========  ========  ===========  =====  ========  ====  ==================================
slice-place-stash24       7506075  idt_slice  placement    +2.5      0            --     --        --    15,447 cells, 52.1% of 172.5 x 95
slice-place-stash30       eda94bb  idt_slice  placement    +1.3      0            --     --        --    17,186 cells, 52.0% of 179.5 x 95
top-place-1               7d90117  idt_top    placement    -540.5    -194,149     --     --        --    19,474 cells, 57.0% of the L
top-place-4               441beee  idt_top    placement    -2,196.0  -139,148     --     --        --    19,064 cells, 57.3% of the L
========================  =======  =========  ===========  ========  ===========  =====  ========  ====  ==================================

Function runs (``signoff run --only``) are in ``function.rst``.
