==========================================
top-p3: placement with the feed regions
==========================================

The top on the current RTL (``make top-place``, ``build/hlu``), after top-p2 had not converged.
Four pair-feed strips 9.5 um tall over the partitions, the lookup core in an 85.5 x 75 um region at
the band centre and each lane front end under its key pins guide global placement; the regions are
released before legalisation. Keeping the lookup core in its tight region took WNS from -565 ps to
positive. The flow's metrics after detailed placement::

    detailedplace__timing__setup__ws  22.2767
    detailedplace__timing__setup__tns 0
    detailedplace__timing__hold__ws   -3.06546
    detailedplace__design__instance__utilization 0.618011

These figures use placement parasitics and ideal clocks, with scan_en and scan_mode held at 0 as in
sign-off. The worst path runs from the E6 response registers into the lane FIFO entries (15
levels); the arbitration loop has +90 ps (row to row, 13 levels) and +199 ps (pending to pending),
under the 190 ps kept for B0 on the first of them.

A global-route estimate on the same placement did not converge (237 overflows in 62 places, at the
band's bottom edge where the feed wires drop into the partitions' pins) and reads setup WNS -703 ps
with its parasitics. That, not the placed figure, is the main open risk.

Placed Vt mix of the top's own cells: LVT 36,328, RVT 24,720, SLVT 14,693 (19.4%). The flow leaves
setup on scan_en untimed in its own SDC only, so that the scan-enable tree to 12,000 flops does not
drive placement; sign-off reads scan_en held by case analysis. Not run: clock tree, hold at FF,
shift-mode timing on the placed design, static drop and check_power_grid.
