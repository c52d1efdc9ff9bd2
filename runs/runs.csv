run,level,stage,mode,wns_ns,tns_ns,hold_ns,overflow,drc,utilization_pct,cell_area_um2,record
P1,ubp_part,placed,flow,-3.542,-1727.2,-0.669,0,not routed,55.1,509216,P1-first-placement.rst
P2,ubp_part,placed,func,-3.788,-570.6,-0.655,not run,not routed,52.9,509238,P2-outline-53.rst
P2,ubp_part,placed and repaired,func,-0.190,-2.3,-0.003,not run,not routed,53.2,516550,P2-outline-53.rst
P3,ubp_part,placed timing-driven,func,0.146,0,-0.639,not run,not routed,53.1,513994,P3-timing-driven.rst
P4,ubp_part,placed,func,0.615,0,-0.650,not run,not routed,47.7,400862,P4-revised-rtl.rst
P5,ubp_part,placed,func,0.647,0,-0.654,not run,not routed,52.9,401967,P5-outline-1020.rst
P6,ubp_part,placed,func,0.336,0,-0.675,not run,not routed,52.9,401575,P6-placed-partition.rst
T1,laredo_ubp,floorplan,func,not run,not run,not run,not run,not routed,107,269839,T1-die-1130.rst
T2,laredo_ubp,placed,func,0.208,0,-0.571,not run,not routed,64.5,349715,T2-trial-spine.rst
T2,laredo_ubp,placed and repaired,func,0.157,0,0.002,not run,not routed,64.7,351054,T2-trial-spine.rst
T3,laredo_ubp,placed,func,0.331,0,-0.390,not run,not routed,33.1,350105,T3-placed-top.rst
T3,laredo_ubp,placed and repaired,func,0.329,0,0.020,not run,not routed,33.2,351215,T3-placed-top.rst
P7,ubp_part,placed and repaired,func,0.436,0,-0.665,not run,not routed,51.6,not read,P7-one-lane.rst
T4,laredo_ubp,placed and repaired,func,0.38,0,-0.47,not run,not routed,not read,not read,T4-top-one-lane.rst
P8,ubp_part,stock clock tree (probe),flow,0.20,0,0.001,not run,not routed,not read,not read,P8-stock-tree-probe.rst
P9,ubp_part,clock tree and repair,flow,0.081,0,0.045,not run,not routed,54,not read,P9-designed-clock-tree.rst
P9,ubp_part,routed,func,-0.057,-0.057,-0.049,0,0 (router; deck not run),55.4,449200,P9-designed-clock-tree.rst
P10,ubp_part,routed,func,-0.071,-0.137,0.055,0,0,56.5,469282,P10-hold-and-fanout.rst
P11,ubp_part,routed,func,-0.081,-0.081,not read,0,0 (router; deck not run),not read,not read,P11-capture-flops.rst
P12,ubp_part,routed,func,0.218,0,0.060,0,0,56.7,473948,P12-setup-margin.rst
T5,laredo_ubp,global route failed (trial partition abstract; first attempt),flow,not read,not read,not read,4715,not routed,not read,not read,T5-trial-route.rst
T5,laredo_ubp,routed (trial partition abstract),func,-0.76,-4.32,-0.08,0,0 (router),32.9,413955,T5-trial-route.rst
T6,laredo_ubp,routed (routed partition views),func,-0.18,-0.22,0.06,0,0 (router),not read,414242,T6-routed-views.rst
T6,laredo_ubp,routed (sign-off timing; DRC not finished),func,-0.889,-4.039,0.069,0,105 (back-end deck; other decks not finished),not read,414242,T6-routed-views.rst
T7,laredo_ubp,routed and first ECO (sign-off timing only),func,-0.048,-0.048,0.044,0,not run,not read,not read,T7-repair-margins.rst
T8,laredo_ubp,routed and ECO (whole sign-off run),func,0.362,0.000,0.029,0,0 (sign-off decks with extra rules),not read,450230,T8-raised-estimates.rst
P13,ubp_part,routed (hold margins by class; no wire length limit),func,0.207,0,0.034,0,0 (router; deck not run),54.6,433995,P13-hold-by-class.rst
P14,ubp_part,routed (slew and load margins; SRAM lead 0.1 ns),func,0.169,0,0.056,0,0,54.8,439611,P14-slew-margin.rst
P15,ubp_part,routed (diodes at delay cells; clock tree of P14),func,0.218,0,0.058,0,0,54.8,440073,P15-hold-cell-diodes.rst
T9,laredo_ubp,routed base (sign-off timing only),func,0.786,0.000,-0.029,0,0 (router),not read,not read,T9-base-flow-causes.rst
T9,laredo_ubp,incremental ECO (sign-off timing only),func,0.765,0.000,0.054,4 (incremental global route),3 (router; shorts on TopMetal1),not read,not read,T9-base-flow-causes.rst
T10,laredo_ubp,routed and incremental ECO on P15 (sign-off timing only),func,0.143,0.000,0.020,0,0 (router),not read,not read,T10-partition-p15.rst
R1,ubp_part,routed (make signoff from a fresh clone),func,0.258,0,0.005,0,0,55.0,440738,R1-closure-run.rst
R1,laredo_ubp,routed and incremental ECO (make signoff),func,0.559,0,0.076,0,0,91.6 (with macros),458517,R1-closure-run.rst
R2,ubp_part,routed (make signoff; equal to R1),func,0.258,0,0.005,0,0,55.0,440738,R2-release-run.rst
R2,laredo_ubp,routed and incremental ECO (make signoff; tap stubs),func,0.559,0,0.076,0,0,91.6 (with macros),458517,R2-release-run.rst
R3,ubp_part,routed (make signoff of record; equal to R2),func,0.258,0,0.005,0,0,55.0,440738,R3-closure-run.rst
R3,laredo_ubp,routed and incremental ECO (make signoff of record; equal to R2),func,0.559,0,0.076,0,0,91.6 (with macros),458517,R3-closure-run.rst
P16,ubp_part,clock tree (shared tie cells; tree of buf_8),flow,not read,not read,not read,not run,not routed,52.2,388888,P16-shared-ties.rst
P17,ubp_part,routed (inverters folded into Q_N; tree of buf_4),func,-0.139,-0.280,0.027,0,0 (router; deck not run),52.1,386436,P17-folded-inverters.rst
P18,ubp_part,routed (buf_8 tree with buf_4 leaves; outline 1853.44 x 1016.82),func,0.036,0,-0.034,0,0 (router; deck not run),53.0,388654,P18-outline-1017.rst
P20,ubp_part,routed (kept outline 1853.76 x 1016.82; capture flops keep their inverter),func,-0.005,-0.005,0.037,0,0 (router; deck not run),53.1,390461,P20-outline-kept.rst
P21,ubp_part,routed and whole sign-off (capture flops of twice the drive),func,-0.083,-0.152,0.031,0,0 (sign-off decks),53.1,390290,P21-capture-drive.rst
P22,ubp_part,routed and whole sign-off (release 1.1 trial: folds of at most three loads),func,0.260,0,0.036,0,0 (sign-off decks),53.1,390132,P22-partition-release-1.1-trial.rst
T11,laredo_ubp,routed and incremental ECO on P20 (release 1.1 trial),func,-0.245,-0.245,0.079,0,0 (router; deck not run),not read,415227,T11-block-release-1.1-trial.rst
T12,laredo_ubp,global route on P22's views (rebuffer chains removed; third trial),flow,-0.34,not read,0.10,0,not routed,not read,not read,T12-rebuffer-chains.rst
R4,ubp_part,routed and whole sign-off (release run of 1.1; release bars PASS),func,0.237,0,0.051,0,0 (sign-off decks),not read,390531,R4-release-1.1.rst
R4,laredo_ubp,routed ECO and whole sign-off (release run of 1.1; FAIL electrical),func,0.371,0,0.080,0,0 (sign-off decks),not read,411925,R4-release-1.1.rst
E13,laredo_ubp,ECO with slew buffer on R4's base and whole sign-off,func,0.371,0,0.081,0,0 (sign-off decks),not read,411940,E13-eco-slew-buffer.rst
C1,laredo_ubp,RTL bench (test=resets with both resets released apart; before and after the register crossing fix),func,not run,not run,not run,not run,not run,not run,not run,C1-resets-released-apart.rst
R5,ubp_part,routed and whole sign-off (make signoff from an empty build; release bars PASS),func,0.237,0,0.051,0,0 (sign-off decks),not read,390531,R5-register-crossing-layout.rst
R5,laredo_ubp,"routed ECO and whole sign-off, start 1 (FAIL clocks: flop clock-pin slew 164 ps at typical)",func,0.399,0,0.080,0,0 (sign-off decks),not read,411160,R5-register-crossing-layout.rst
R5,laredo_ubp,"ECO with far-flop clock buffers on start 1's base and whole sign-off, start 2 (OPEN mutants; release bars FAIL mutants)",func,0.399,0,0.081,0,0 (sign-off decks),not read,411227,R5-register-crossing-layout.rst
R6,ubp_part,routed and whole sign-off (make signoff as one command at 3cb052c; databases equal to R5's; release bars PASS),func,0.237,0,0.051,0,0 (sign-off decks),not read,390531,R6-one-command-rebuild.rst
R6,laredo_ubp,routed ECO and whole sign-off (make signoff as one command; databases equal to R5's; OPEN mutants; release bars FAIL mutants),func,0.399,0,0.081,0,0 (sign-off decks),not read,411227,R6-one-command-rebuild.rst
R7,ubp_part,routed and whole sign-off (make signoff as one command at 6036672; R5's inputs and figures; release bars PASS),func,0.237,0,0.051,0,0 (sign-off decks),not read,390531,R7-topmetal2-spacing.rst
R7,laredo_ubp,routed ECO and whole sign-off (TopMetal2 straps 6 um apart; TM2.bR 0 places; OPEN mutants; release bars FAIL mutants),func,0.398,0,0.081,0,0 (sign-off decks and TM2.bR),not read,411227,R7-topmetal2-spacing.rst
