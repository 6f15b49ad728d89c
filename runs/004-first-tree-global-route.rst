==========================================
Run 004: first clock tree and global route
==========================================

The placed database of run 002 was taken through the clock tree and global
routing with the flow of commit da3a061 and the corrected SRAM clock
hook (``make cts route`` on eight threads). The SDC is read again after the
tree, so the extra 60 ps of pre-tree uncertainty is gone and the 30 ps target
applies. Figures are the flow's own, with estimated parasitics at the tree and
global-route parasitics after it. They are not sign-off figures.

A first attempt of this run hung the template RAMs' clock pins on a leaf of the
fit unit's gated clock, because the hook that returns the SRAM clock pins to the
register tree took the nearest leaf without looking behind it. The hook now
takes only leaves fed from ``core_clk`` through buffers, and the run was
repeated from the tree.

==================================  ===============  ===============
Item                                After the tree   After global route
==================================  ===============  ===============
Setup WNS at SS                     -17.7 ps         -21.5 ps
Setup TNS at SS                     not reported     -98.8 ps
Hold at FF                          -24.5 ps         no violation
Hold buffers inserted               72               214
Register clock arrival (latest)     458 ps           458 ps
Clock-gate pin arrival              201 ps           201 ps
Setup skew reported                 269 ps           276 ps
Routing overflow                    not run          0
==================================  ===============  ===============

Global-route usage was 41% on M2, 46% on M3, 12% on M4, 10% on M5, 4% on M6 and
0.1% on M7, with no overflow on any layer, and 595,577 um of wire. The router
found no antenna violation. Stage times were 12.7 min for the tree and 20.6 min
for global routing with its repair.

The tree is the open problem. The flow reports the clock-gate pins at about
200 ps and the free register leaves at 430 to 460 ps, so the enable paths into
the gates lose about 250 ps, and the tree builder pads the free branches with
delay buffers to meet the gated ones, which pushes the insertion past 350 ps:

::

    458.33 source latency u_param_queue.write_ptr[1]$_SDFFE_PP0P_/CLK ^
   -201.03 target latency u_fit.u_clock_gate.u_icg/CLK ^
     30.00 clock uncertainty
    -11.31 CRPR
    276.00 setup skew

The worst setup path at the tree was in the fit's product stage (28 cells from
``u_fit.u_solve.prep_phase`` to ``u_mult_prep.partial``), which the skew between
the free and gated branches made 63 ps worse.

Detailed routing was started from this database and had not finished when this
record was written, so no DRC count, GDS or sign-off run exists for it.
