Runs
====

================ ============= ========== ======== ======= ========== ======== ======== ========== ================
Run              Stage reached WNS (ps)   TNS (ns) Hold    Overflow   DRC      Cells    Cell (um2) Record
================ ============= ========== ======== ======= ========== ======== ======== ========== ================
place_first      detailed      -144.3     -139.5   +4.1    not routed not run  not kept not kept   place_first
                 placement     (core_clk)          (ideal)
place_eb12       detailed      -168.0     -164.2   +14.8   not routed not run  not kept not kept   none
                 placement     (core_clk)          (ideal)
place_repair     detailed      +34.2      0        +12.9   not routed not run  not kept not kept   place_repair
                 placement     (core_clk)          (ideal)
route_first      detailed      +29.8      0        +0.8    0          0        not kept not kept   route_first
                 route,        (core_clk)          (fast)             (router)
                 extracted
route_modes      GDS,          +57.9      0        +3.8    0          0        not kept not kept   route_modes
                 extracted     (core_clk)          (fast)             (deck)
route_tx         GDS,          +37.1      0        +4.5    0          0        not kept not kept   route_tx
                 extracted     (core_clk)          (fast)             (deck)
route_grid       GDS,          +56.7      0        +5.6    0          0        155,384  not kept   route_grid
                 extracted     (core_clk)          (fast)             (deck)
strap_wide       GDS,          +47.2      0        +0.8    0          4        not kept not kept   route_strap
                 extracted     (core_clk)          (fast)             (router)
strap_hold14     detailed      +24.0      0        +8.0    0          14       not kept not kept   route_strap
                 route         (core_clk)          (est.)             (router)
strap_hold12     detailed      +13.7      0        +9.7    0          3        not kept not kept   route_strap
                 route         (core_clk)          (est.)             (router)
route_strap      GDS,          +24.8      0        +8.3    0          0        154,727  not kept   route_strap
                 extracted     (core_clk)          (fast)             (deck)
route_scan_order GDS,          +45.7      0        +9.9    0          0        139,774  23,594     route_scan_order
                 extracted     (core_clk)          (fast)             (deck)
route_keepout    GDS,          +45.7      0        +9.9    0          0        139,774  23,594     route_keepout
                 extracted     (core_clk)          (fast)             (router)
eco_hold         ECO, GDS,     +26.6      0        +2.0    0          0        134,945  23,238     eco_hold
                 extracted     (core_clk)          (fast)             (router)
hold_port        GDS,          +43.2      0        +8.1    0          0        136,491  23,351     hold_correlation
                 extracted     (core_clk)          (fast)             (router)
closure          ECO, GDS,     +46.3      0        +8.2    0          0        135,843  23,338     closure
                 extracted     (core_clk)          (fast)             (router)
release_1_0      ECO, GDS,     +65.4      0        +7.6    0          0        136,655  23,377     release_1_0
                 extracted     (core_clk)          (fast)             (router)
repairs_first    ECO, GDS,     +26.2      0        +7.3    0          0        140,613  23,772     repairs
                 extracted     (core_clk)          (fast)             (router)
repairs          ECO, GDS,     +69.1      0        +8.7    0          0        139,645  23,714     repairs
                 extracted     (core_clk)          (fast)             (router)
skip_drop        ECO, GDS,     +35.0      0        +9.1    0          0        138,078  23,567     skip_drop
                 extracted     (core_clk)          (fast)             (router)
================ ============= ========== ======== ======= ========== ======== ======== ========== ================

The core is 266.328 x 241.92 um (64,430 um2) from ``place_repair`` on, and
the outline is fixed from the RTL freeze. The cells and their area are
counted without fill, taps and macros (``make cell-count``). Where a run's
database was not kept, its count is not given.

``place_eb12`` repeats the flow at ``EB_DEPTH`` 12 with 113,576 cells from
synthesis. Its core is 267.3 x 243.0 um at 48.03%. The equivalence and
floorplan checks pass, and the early sign-off run on its placed DEF passes
lock, placement, sdc, constrained and exceptions (SIGNOFF PARTIAL, the best
verdict of an early run).

From ``place_repair`` on, timing after placement is at the slow corner with
ideal clocks, and timing after routing is on extracted parasitics with
propagated clocks, hold at the fast corner. The routed runs pass every
clock in both modes; their records give each clock. The DRC column of
``route_first`` counts the router's own violations; the later ones give
the sign-off deck's, on a fifth of the die. Sign-off found a shift hold of
-1.7 ps and a static drop over 3% in ``route_tx``; ``route_grid`` passes
slack and keeps a drop of 4.3%, which their records give. The three
``strap_`` runs tried wider M5 straps and larger hold margins on the way
to ``route_strap``, and each left the router with violations. Their hold
after detailed routing is the flow's estimate on the routed wires. The
whole sign-off run on ``route_strap`` gave SIGNOFF PASS, and is in its
record.

``route_scan_order`` orders the scan chains by clock leaf once the clock
trees are built, which halves the hold buffers (29,525 to 14,628). Its
whole sign-off run also gave SIGNOFF PASS.

``route_keepout`` obstructs the reference PLL's keep-out on M8 and M9 as
well, so no strap crosses it, and cuts it out of the abstract. Its
placement and signal routes are those of ``route_scan_order``. The sign-off
deck's DRC was not run on it, so its DRC column gives the router's count.

``eco_hold`` shows the ECO stage on a layout rebuilt from the clock tree
stage without hold margins. Its figures are those after the ECO stage,
which mended four fast-corner hold misses that sign-off had found.

``hold_port`` moves the port hold margin from the registers' clock pins to
the paths from the data inputs, on the RTL of ``route_scan_order``: 11,094
hold buffers against 14,618. Its record is runs/hold_correlation.rst.

``closure``, the layout before release 1.0, was rebuilt from an empty build
folder on the RTL with the closure's changes (PIO transmit, poison
pattern, translate, link-down skip count), the keep-out free on every
layer, pin shapes inside the die, held port buffers, the new hold margins
and the ECO stage, which found nothing to change.

``release_1_0`` is the layout of release 1.0: the flow
of ``closure``, run from an empty build folder on the RTL with the fix of
review row T6. Its
ECO stage found nothing to change. Its global route ends with 925 gcell
edges over the adjusted capacity, all with free tracks, and detailed
routing with no violation. Its first release run passed every sign-off
check but the four that wait for the audit of the functional constraints,
which ran out of time, and the record check (runs/release_run_1.rst). The
second, at patience 6, gave SIGNOFF PASS (runs/release_1_0.rst).

``repairs_first`` is the layout of commit ``0a35432``: the eight
functional repairs after release 1.0, the TX outputs in their 50 to 400 ps
window with a short TX tree, and the deskew range counted in the store.
Its ECO stage added 7 hold cells. The whole sign-off run on it passed every
check but the bench (the deskew boundary), the rebuilt views and the record,
with the goal ``bench_line_cycles`` open. ``repairs`` judges the deskew
range at the pins and holds victim writes with one mark per read slot,
which brings the starting utilization back to 48.34%. Its ECO stage found
nothing to change, and its whole sign-off run gave SIGNOFF OPEN with only
that goal open. Both are in runs/repairs.rst.

``skip_drop`` is the flow of ``repairs`` from an empty build folder on the
RTL whose elastic buffers drop a SKIP word kept after an ALIGN on the read
side. Its ECO stage added one cell and resized one, and its whole sign-off
run gave SIGNOFF OPEN with only the goal ``bench_line_cycles`` open
(runs/skip_drop.rst).
