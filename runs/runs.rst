Runs
====

================ ============== ========== =========== ======== ========== ======= =========== ===========
Run              Stage reached  WNS (ps)   TNS (ns)    Hold     Overflow   DRC     Core (um2)  Record
================ ============== ========== =========== ======== ========== ======= =========== ===========
place_first      detailed       -144.3     -139.5      +4.1     not routed not run 66,127      place_first
                 placement      (core_clk)             (ideal)
place_eb12       detailed       -168.0     -164.2      +14.8    not routed not run 64,954      none
                 placement      (core_clk)             (ideal)
================ ============== ========== =========== ======== ========== ======= =========== ===========

``place_eb12`` repeats the flow at ``EB_DEPTH`` 12 with 113,576 cells from
synthesis. Its core is 267.3 x 243.0 um at 48.03%. The equivalence and
floorplan checks pass, and the early sign-off run on its placed DEF passes
lock, placement, sdc, constrained and exceptions (SIGNOFF PARTIAL, the best
verdict of an early run).
