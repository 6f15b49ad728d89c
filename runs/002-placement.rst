=================================
Run 002: full design to placement
=================================

The RTL of commit dfad368 was taken through synthesis, floorplan and placement
at 1.0 GHz with the flow of commit da3a061 (``make place``, eight threads).
Placement-stage timing carries the extra 60 ps of setup uncertainty on top of
the 30 ps target, for the skew and clock OCV still to come (review R12). Setup
is timed at SS with the slow Liberty and hold at FF with the fast one.

=====================================  ===========================
Item                                   Value
=====================================  ===========================
Synthesized cells (macros included)    82,467, 14,799 um2
Die                                    142.56 x 211.68 um
Core                                   138.24 x 207.36 um
Starting utilization                   51.96%
Utilization after placement            54.9%
Placed cells                           81,489 and 3,820 taps
Scan flops                             9,592 in 16 chains of 599 or 600
SLVT share of cells                    4.2%
Setup at SS, 90 ps uncertainty         WNS -1.8 ps, TNS -32 ps, 46 endpoints
Hold at FF                             no violation before hold repair
=====================================  ===========================

The worst path of each unit at SS, from the placed database:

==============  ========  ===================================================  =====
Unit            Slack     Path                                                 Cells
==============  ========  ===================================================  =====
``win_load``    -1.8 ps   ``win_valid`` (550 ps budget) to a write-queue word   7
``fit``         -1.6 ps   ``sum_x`` to the offset multiplier's partial sum     26
``apply``       -1.1 ps   ``scale`` to a lane multiplier's partial sum         25
``search``      +7.5 ps   lane multiplier                                      24
``search``      +9 ps     scheduler step to the SRAM address pins              19
==============  ========  ===================================================  =====

The worst slack is above the -50 ps bound for placement, so no RTL path was cut
at this stage. The fit and apply multipliers and the scheduler to SRAM address
paths are the ones to watch once the real skew replaces the margin.

A trial global route on a nearly identical earlier placement had no overflow
(M2 39%, M3 44%, M4 and above under 11%).

The channels between banks A and B filled with the window write queues rather
than the line caches, and the search lanes spread over the centre and the lower
left (``aloe_lic_placed.png``, made by ``make picture``).

Stage times on eight threads: synthesis 6.3 min, floorplan 4.2 min, global
placement 19.5 min (timing-driven), resizing and repair 4.5 min, detailed
placement 4.3 min.

Not checked at this stage: shift-mode timing (OpenSTA passes no clock edge
through a clock gate whose test enable is held high, so shift mode is left to
sign-off), and the SRAM derate on setup and hold checks (the 10% applies to
cell delay only).
