First placements: SLVT in repair
================================

The first placement (trial1, LANES = 2, LVT only) missed by 271 ps with 126 ns of TNS at SS,
with ideal clocks, scan flops, clock gates, 5% OCV and 21 ps of uncertainty. The worst paths were
in the write-buffer match and the AES ring input select.

With SLVT allowed in repair (run slvt) the same netlist placed at -98 ps, with 16.5% SLVT cells,
under the 28% cap. SLVT is now on in the flow's settings.

After the control units were cut down (run place3) the placed WNS is -26.2 ps and TNS -88 ps,
inside the 5% bar (-35 ps). The worst paths by unit were these.

======================  =========  ========  ========================================
from and to             endpoints  worst ps  worst endpoint
======================  =========  ========  ========================================
MAC unit                77         -26.2     sum_q, product sum to reduction
MAC cache               576        -12.8     mac_data1 write data (tag update merge)
counter cache           41         +18.4     prefetch line address
keystream               584        +18.7     ring stage A
======================  =========  ========  ========================================

Hold before the tree was -5.6 ps at the fe_wdata_strb inputs. Global route showed no overflow at
25% usage. The congestion estimate is highest in the channel between the write-buffer data macros
and under ctr_data1 and mac_data0.

Not run here: the clock tree, routing and shift-mode repair.
