run,design,rtl,outline_um,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,cell_area_um2,utilization_pct,layout_utilization_pct
slice-place-1,mig_slice,work tree before d61064d,1295.04 x 1175.58,detailed placement,-0.39,-9.65,-0.51,0.099 (global placement),not routed,31725,515166,57.8,74.8
slice-place-2,mig_slice,5e2572f,1386.24 x 1254.96,detailed placement,-0.08,-0.27,-0.60,0.099 (global placement),not routed,30068,490908,44.4,63.9
slice-place-3,mig_slice,5e2572f,1386.24 x 1213.38,detailed placement,-0.24,-20.73,-0.62,0.099 (global placement),not routed,30213,491829,46.9,66.2
slice-place-4,mig_slice,work tree after 99a2267 (mig_interp.v edited),1386.24 x 1213.38,detailed placement,-1.02,-115.49,-0.60,0.099 (global placement),not routed,29268,479201,45.7,65.4
engine-place-1,mig_engine,work tree after 31a554d,2751.84 x 2751.84 (stand-in slice 1295.04 x 1175.58),detailed placement,-2.08,-46.97,not measured,not measured,not routed,not measured,not measured,not measured,not measured
engine-place-2,mig_engine,work tree after 96847a3,2751.84 x 2751.84 (stand-in slice 1295.04 x 1175.58),detailed placement,met (no path below 0),0.00,not measured,not measured,not routed,not measured,not measured,not measured,not measured
engine-place-3,mig_engine,work tree after 92e3c0e,2842.56 x 2842.56,detailed placement,0.808,0.00,0.069,0 tracks (1395 over the router's reserve; global route),not routed,22837,375263,28.8,88.4
engine-place-4,mig_engine,work tree after 92e3c0e (center region at 45%),2842.56 x 2842.56,detailed placement,-2.531,-5.23,0.069,0 tracks (global route),not routed,not measured,not measured,not measured,not measured
engine-place-5,mig_engine,work tree after ac973ee,2842.56 x 2842.56,detailed placement,-1.019,-1.633,0.069,181 gcell edges short of tracks (global route),not routed,23005,376294,28.9,88.5
engine-place-6,mig_engine,work tree after ac973ee (register file split from the crossbar),2842.56 x 2842.56,detailed placement,1.371,0.00,0.069,global route fails (1082 nets over 1023 tracks),not routed,not measured,not measured,not measured,not measured
engine-place-7,mig_engine,work tree after a5ddc4c,2842.56 x 2842.56,detailed placement,1.262,0.00,0.069,0 tracks (1213 over the router's reserve; global route),not routed,22908,375356,28.8,88.4
slice-place-5,mig_slice,9725bd5 (slice_id registered; SRAM halos as placement blockages),1386.24 x 1213.38,detailed placement,-0.11,-0.11,-0.62,0.099 (global placement),not routed,29509,479374,45.7,65.5
engine-place-8,mig_engine,work tree after f9361ce (top scan chains 16 to 19),2842.56 x 2842.56,detailed placement,1.306,0.00,0.129,0 tracks (6522 over the router's reserve; global route),not routed,24220,450757,34.6,89.4
slice-route-1,mig_slice,work tree after 953a702,1386.24 x 1213.38,routed (sign-off),0.800,0.00,0.013,not kept (global route),0 (router and KLayout deck),30041,493791,47.1,66.3
slice-route-2,mig_slice,13a110f,1386.24 x 1213.38,routed (sign-off),0.294,0.00,0.041,0 edges short of tracks (555 over the router's reserve; global route),0 (router and KLayout deck),30881,496601,47.3,66.5
slice-route-52,mig_slice,7151582 with SLICE_WIDTH=1304.16 (trial outline at 52%),1304.16 x 1213.38,detailed route and GDS,0.63 (flow),0.00,0.10 (flow),no edge short of tracks (global route),0 (router),29995,493905,51.9,70.5
engine-route-1,mig_engine,43c5364,2842.56 x 2842.56,routed (sign-off of slack electrical and clocks only),-1.567,-1.567,-0.149,0 edges short of tracks (511 over the router's reserve; global route),0 (router),not measured,not measured,not measured,not measured
engine-route-2,mig_engine,cadf2c1,2842.56 x 2842.56,routed (sign-off),1.160,0.00,0.080,0 edges short of tracks (932 over the router's reserve; global route),0 (router and KLayout deck),27090,474495,36.4,89.7
engine-route-3,mig_engine,8b21f0a,2842.56 x 2842.56,routed (sign-off),0.431,0.00,0.093,1685 edges short of tracks (3731 over the router's reserve; global route),0 (router and KLayout deck),25650,481509,36.9,89.8
slice-route-3,mig_slice,1108a8d (flow without repair margins),1304.16 x 1213.38,routed (sign-off),0.599,0.00,0.041,no edge short of tracks (global route),0 (router and KLayout deck),not kept,493910,51.9,not kept
slice-route-4,mig_slice,1108a8d (capacitance margin 15%),1304.16 x 1213.38,routed (sign-off of slack electrical and clocks),met (figure not kept),0.00,not kept,no edge short of tracks (global route),0 (router),not kept,not kept,not kept,not kept
slice-route-5,mig_slice,1108a8d (capacitance 15% and slew 10% margins),1304.16 x 1213.38,routed (sign-off of slack electrical and clocks),0.483,0.00,0.030,no edge short of tracks (global route),0 (router),not kept,not kept,not kept,not kept
slice-route-6,mig_slice,1108a8d (port-in clock balance; routed repair with tightened capacitance limits),1304.16 x 1213.38,routed (sign-off of slack electrical and clocks),0.166,0.00,0.029,no edge short of tracks (global route),0 (router),not kept,not kept,not kept,not kept
slice-route-7,mig_slice,1108a8d (flow at a7f6e64),1304.16 x 1213.38,routed (sign-off),0.624,0.00,0.029,0 edges short of tracks (2286 over the router's reserve; global route),0 (router and KLayout deck),30502,497706,52.3,70.8
engine-route-4,mig_engine,1108a8d (tree of engine-route-3) on slice-route-3,2829.12 x 2829.12,routed (sign-off of slack electrical and clocks),0.821,0.00,0.099,not kept,0 (router),not kept,not kept,not kept,not kept
engine-route-5,mig_engine,1108a8d (first gate balance in the test domains) on slice-route-3,2829.12 x 2829.12,routed (not signed off),0.69 (flow),0.00,not measured,not kept,0 (router),not kept,not kept,not kept,not kept
engine-route-6,mig_engine,1108a8d (gates balanced one by one) on slice-route-5,2829.12 x 2829.12,routed (sign-off of slack electrical and clocks),1.264,0.00,0.054,not kept,0 (router),not kept,not kept,not kept,not kept
engine-route-7,mig_engine,1108a8d (routed capacitance limits; divider lead 0.9 ns) on slice-route-6,2829.12 x 2829.12,routed (sign-off of slack electrical and clocks),0.320,0.00,0.076,not kept,0 (router),not kept,not kept,not kept,not kept
engine-route-8,mig_engine,1108a8d (flow at cf0ae97) on slice-route-7,2829.12 x 2829.12,routed (sign-off),0.370,0.00,0.120,0 edges short of tracks (6881 over the router's reserve; global route),0 (router and KLayout deck),27112,485655,28.6,85.7
slice-route-8,mig_slice,881f2aa (make signoff in a clean clone; run signoff-clean-1),1304.16 x 1213.38,routed (sign-off),0.320,0.00,0.066,overflow left to the router (5 edges short in the final report; global route),0 (router and KLayout deck),30872,509030,53.5,71.5
engine-route-9,mig_engine,881f2aa (make signoff in a clean clone; run signoff-clean-1) on slice-route-8,2829.12 x 2829.12,routed (sign-off),0.277,0.00,0.102,overflow left to the router (global route),0 (router and KLayout deck),24015,456977,not computed,85.4
slice-route-9,mig_slice,f2f27da (make signoff in a clean clone; run signoff-clean-2),1304.16 x 1213.38,routed (sign-off),0.559,0.00,0.075,overflow left to the router (51 edges short; global route),0 (router and KLayout deck),30770,498067,52.4,70.8
engine-route-10,mig_engine,f2f27da (make signoff in a clean clone; run signoff-clean-2) on slice-route-9,2829.12 x 2829.12,routed (sign-off),0.305,0.00,0.099,overflow left to the router (7116 edges short; global route),0 (router and KLayout deck),23454,460121,not computed,85.4
engine-route-11,mig_engine,netlist and slice views of the main build folder (before f4f2ab4) with the flow at 0438e1d,2829.12 x 2829.12,routed (sign-off of ir slack electrical and clocks only),-0.071,-0.071,0.102,145 edges short in the last round and 77 when the rounds on the tracks end (global route),0 (router),23800,457987,53.6 (band),85.4
slice-route-10,mig_slice,9cbe6ae (make signoff in a clean clone; run signoff-clean-3),1304.16 x 1213.38,routed (sign-off),0.681,0.00,0.078,0 edges short of tracks at the end (4 when the rounds on the tracks end; global route),0 (router and KLayout deck),27156,473339,49.8,69.2
engine-route-12,mig_engine,9cbe6ae (make signoff in a clean clone; run signoff-clean-3) on slice-route-10,2829.12 x 2829.12,routed (sign-off),0.461,0.00,0.095,0 edges short of tracks at the end (367 when the rounds on the tracks end; global route),0 (router and KLayout deck),22978,454511,53.1 (band),85.3
eco1-route-1,mig_engine,release 1.2 top of signoff-clean-3 with ECO 1 of bb5ebf5 (make eco1-views in a working clone; rebuilt byte for byte in signoff-clean-4 at ffcc86d),2829.12 x 2829.12,routed (sign-off in signoff-clean-4; repair also buffered start paths),0.894,0.00,0.104,0 edges short (incremental global route),0 (router and KLayout deck),24425,467736,not measured,85.5
eco1-route-2,mig_engine,c382fb4 (make signoff in a clean clone; run signoff-clean-5) on engine-route-12,2829.12 x 2829.12,routed (sign-off),0.490,0.00,0.094,0 edges short (incremental global route),0 (router and KLayout deck),23367,459168,not measured,85.4
spares-1-slice,mig_slice,c1a5db4 (spares; working build),1304.16 x 1213.38,detailed placement,0.76,0.00,-0.68,not measured,not routed,26170,462752,48.7,68.5
spares-1-engine,mig_engine,c1a5db4 (spares; working build) on the slice views of signoff-clean-5,2829.12 x 2829.12,detailed placement,-5.05,-4566.23,not measured,not measured,not routed,18533,414991,48.6 (band),84.8
spares-2-slice,mig_slice,404f89e (gated spares; working build),1304.16 x 1213.38,routed (sign-off parasitics slack clocks electrical structure),1.016,0.00,0.061,not measured,0 (router),not measured,487714 (spare check on 6_final.odb),not measured,not measured
spares-2-engine,mig_engine,094ce80 (gated spares; working build) on spares-2-slice,2829.12 x 2829.12,routed (sign-off parasitics slack clocks electrical structure),0.460,0.00,0.058,not measured,0 (router),not measured,456051 (spare check on 6_final.odb),not measured,not measured
skew-3,mig_engine,db45576 (working build r14) on the slice views of signoff-clean-5,2829.12 x 2829.12,routed (sign-off slack and clocks only),0.395,0.00,0.099,not read,not run,not read,not read,not measured,not measured
r14b,mig_engine,097264c (working build r14b; slice and top as signoff-clean-6),2829.12 x 2829.12,routed (sign-off slack and clocks only),0.750,0.00,0.097,not read,not run,not read,not read,not measured,not measured
slice-route-11,mig_slice,097264c (make signoff in a clean clone; run signoff-clean-6),1304.16 x 1213.38,routed (sign-off),1.016,0.00,0.061,0 edges short of tracks at the end (global route),0 (router and KLayout deck),28185,487747,48.7 (placed; floorplan check),70.1
engine-route-13,mig_engine,097264c (make signoff in a clean clone; run signoff-clean-6) on slice-route-11,2829.12 x 2829.12,routed (sign-off),0.750,0.00,0.097,0 edges short of tracks at the end (global route),0 (router and KLayout deck),23501,471624,not measured,85.5
engine-flat-8 t5,mig_engine,95e4594 (working build r15; slice as signoff-clean-6),2829.12 x 2829.12,routed (sign-off parasitics slack clocks electrical; flat timing),0.382,0.00,0.096,not read,not run,not read,not read,not measured,not measured
slice-route-12,mig_slice,95e4594 (make signoff in a clean clone; run signoff-clean-7),1304.16 x 1213.38,routed (sign-off),1.016,0.00,0.061,0 edges short of tracks at the end (global route),0 (router and KLayout deck),28185,487747,48.7 (placed; floorplan check),70.1
engine-route-14,mig_engine,95e4594 (make signoff in a clean clone; run signoff-clean-7) on slice-route-12,2829.12 x 2829.12,routed (sign-off),0.382,0.00,0.096,0 edges short of tracks at the end (global route),0 (router and KLayout deck),23669,475630,not measured,not measured
eco2-route-1,mig_engine,dbed314 (make signoff in a clean clone; run signoff-clean-8) on engine-route-15,2829.12 x 2829.12,routed metal-only ECO (sign-off),0.382,0.00,0.096,no global route (held layers),0 (router and KLayout deck),23669,475630,not measured,not measured
slice-route-13,mig_slice,dbed314 (make signoff in a clean clone; run signoff-clean-8),1304.16 x 1213.38,routed (sign-off),1.016,0.00,0.061,0 edges short of tracks at the end (global route),0 (router and KLayout deck),28185,487747,48.7 (placed; floorplan check),70.1
engine-route-15,mig_engine,dbed314 (make signoff in a clean clone; run signoff-clean-8) on slice-route-13,2829.12 x 2829.12,routed (sign-off),0.382,0.00,0.096,0 edges short of tracks at the end (global route),0 (router and KLayout deck),23669,475630,not measured,not measured
engine-route-16,mig_engine,991ba1d and 0b0f210 (working builds; channels 49.92 and 49.98 um) on slice views rebuilt as slice-route-13,2829.12 x 2829.12,routed (sign-off parasitics slack clocks electrical power; flat timing),0.546,0.00,0.097,0 edges short of tracks at the end (global route),not run,not read,not read,not measured,not measured
slice-route-14,mig_slice,09566b4 (make signoff in a clean clone; run signoff-clean-9),1304.16 x 1213.38,routed (sign-off),1.016,0.00,0.061,0 edges short of tracks at the end (global route),0 (router and KLayout deck),28185,487747,48.7 (placed; floorplan check),70.1
engine-route-17,mig_engine,09566b4 (make signoff in a clean clone; run signoff-clean-9; DEF equal to engine-route-16's) on slice-route-14,2829.12 x 2829.12,routed (sign-off),0.546,0.00,0.097,0 edges short of tracks at the end (global route),0 (router and KLayout deck),23356,466290,not measured,85.5
