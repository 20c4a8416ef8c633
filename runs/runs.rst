Runs
====

================ ============== ========== =========== ======== ========== ======= =========== ===========
Run              Stage reached  WNS (ps)   TNS (ns)    Hold     Overflow   DRC     Core (um2)  Record
================ ============== ========== =========== ======== ========== ======= =========== ===========
place_first      detailed       -144.3     -139.5      +4.1     not routed not run 66,127      place_first
                 placement      (core_clk)             (ideal)
================ ============== ========== =========== ======== ========== ======= =========== ===========
