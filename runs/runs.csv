run,commit,level,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2,cells
r01-first,488c2c9 working tree,msf_group column study,global route,,,,334,,,2766
r01-final,488c2c9 working tree,msf_group column study,global route,,,,1225,,,2766
r02,488c2c9 working tree,msf_group,placement,0.29,0.00,-0.63,,,841735,
r03-place,488c2c9 working tree,msf_group,placement,0.416,0.000,-0.647,,,,
r03-grt,488c2c9 working tree,msf_group,global route,-1.54,-435.20,,24674,,,
r04,488c2c9 working tree,msf_group,global route (failed),,,,57383,,,
r05-place,488c2c9 working tree,msf_group,placement,0.236,0.000,-0.704,,,838163,23318
r05-grt,488c2c9 working tree,msf_group,global route,-1.20,-336.28,,26354,,909470,
r06-place,355b811 working tree,msf_top,placement,0.193,0.000,-0.624,,,6587629,16510
r07,uncommitted,msf_top,GDS (partition views from its tree stage),-1.102,-7.40,-0.066,12697,0,6733223,
r09,uncommitted,msf_top,GDS (routed partition views),-0.742,-5.81,0.032,12772,0,6735188,22422
r10-group,ff041f0,msf_group,function,,,,,,,
r10-top,ff041f0,msf_top,function,,,,,,,
r10-bench-top,ff041f0 working tree,msf_top,function,,,,,,,
r10-bench-group,ff041f0 working tree,msf_group,function,,,,,,,
r11,uncommitted,msf_top,GDS (run repeaters and routed branch delays),-0.845,-6.07,0.029,12747,0,6741272,22820
r12,uncommitted,msf_top,GDS (partition hand-off),-0.833,-7.47,0.026,10112,0,6750052,23917
r13,uncommitted,msf_top,sign-off of r09 (stopped in DRC),-0.609,,0.057,,,6735188,22422
r14,uncommitted,both levels,flat timing (r12 top and partition hand-off),0.544,,0.061,,,,
r15,uncommitted,msf_top,GDS and sign-off checks (hand-off),-0.729,-5.98,0.024,9982,0,6747916,23768
r16-group,3c15ed6,msf_group,ECO and GDS (clean checkout),0.497,,0.048,,0,,
r16-top,3c15ed6,msf_top,GDS (clean checkout),-0.702,,0.016,,0,,
r16-function,3c15ed6,both levels,function (clean checkout),,,,,,,
r08-place,uncommitted,msf_group,placement (forward registers moved; no scan yet),0.398,0.000,-0.655,15561,,857103,
r08,uncommitted,msf_group,GDS after the ECO (flow figures),0.692,0.000,0.031,21122,0,950521,26392
r17-first,uncommitted,msf_group,sign-off (no scan; no ECO),0.839,,0.014,15687,0,879592,25381
r17,uncommitted,msf_group,sign-off (FAIL: electrical),0.497,,0.048,21122,0,950521,26386
r18,16a4237,msf_group,sign-off whole (PASS),0.088,,0.090,,0,479094,
r19-base,b0a7cba,msf_top,sign-off whole on the new partition views (stopped in DRC; FAIL electrical),,,,,0,,
r19-x1,uncommitted,msf_top,sign-off slack (corner spread; hold margin 0.02),0.862,,0.011,,0,,
r19-x2,uncommitted,msf_top,sign-off slack and electrical (hold repaired after global route only),0.883,,0.017,,0,,
r19-x3,uncommitted,msf_top,sign-off slack and electrical (scan enable repair at the tree),0.892,,0.006,,0,,
r19-x4,uncommitted,msf_top,sign-off slack and electrical (scan enable repair after hold repair),0.890,,-0.002,,0,,
r19-x5,uncommitted,msf_top,sign-off slack and electrical (scan enable repair then hold repair),0.683,,0.014,,0,,
r19-x6,d5afa87,msf_top,sign-off slack electrical clocks routing antenna (trunks drawn),0.834,,0.008,,0,,
r19-ci,f3600ef,both levels,CI on a clean checkout (pass; 29 min 25 s),,,,,0,,
r19,d5afa87,msf_top,sign-off whole (PASS),0.834,,0.008,,0,528830,22635
r20-base,d3242a6,both levels,make signoff on a clean clone (both SIGNOFF PASS; failed: tap-report; 1 h 32 min),,,,,,,
r20-x8,uncommitted,msf_top,sign-off slack and electrical (rounds on the routes),-0.002,,-0.024,,,,
r20-x9,uncommitted,msf_top,sign-off slack and electrical (OpenROAD extraction on the routes),0.209,,0.016,,,,
r20-x10,uncommitted,msf_top,sign-off slack and electrical (tree stage aims at 0.2 ns),-0.164,,0.028,,,,
r20-x11,uncommitted,msf_top,sign-off slack and electrical (capacitance spread by corner),0.141,,0.026,,,,
r20-x12,uncommitted,msf_top,sign-off slack and electrical (repairs on the extraction),0.097,,0.030,,,,
r20-x13,uncommitted,msf_top,sign-off slack and electrical (small margins; no padding),0.776,,-0.014,,,,
r20-x14,d58a90b,msf_top,sign-off slack and electrical (port budgets read again),0.776,,0.009,,,,
r20-ci,9291561,both levels,CI on a clean checkout (pass; 23 min 13 s),,,,,0,,
r21-x15,ebf0b50,msf_top,sign-off slack and electrical (tree delay at each corner's slew),0.784,,0.012,,,,
r21-ci,ebf0b50,both levels,CI on a clean checkout (pass; 24 min 27 s),,,,,0,,
r21,ebf0b50,both levels,make signoff on a clean checkout (SIGNOFF PASS at both levels; 1 h 39 min),0.784,,0.012,,0,,
r22-flat,ebf0b50 layouts; script of cdf9efe,flat both levels,flat timing of every path from the top's port reference (pass in every mode; port hold +0.012 ns fast),0.086,0.000,0.012,,,,
r22-x22a,working tree on 4c53235,msf_top,sign-off slack and electrical against views on each corner's parasitics (r21 partition),0.732,,0.007,,,,
r22-g22b,working tree on 4c53235,msf_group,input buffers moved after global placement (rejected; skew 0.514 ns; electrical fail),,,,,,,
r22-g22c,working tree on 498aacf,msf_group,input buffers in the ECO's first round; second round at the slow capacitance (rejected; slew 1.475 ns),,,,,,,
r22-g22e,working tree on 498aacf,msf_group,input buffers after the tree; ECO rounds at the slow capacitance (rejected; ECO did not converge),,,,,,,
r22-g22f,working tree on 498aacf,msf_group,input buffers after the tree; r21 ECO (rejected; slew 1.061 ns),,,,,,,
r22-g22g,working tree on 498aacf,msf_group,input buffers as the ECO's last edit (rejected; slew 1.007 ns),,,,,,,
r22-g22h,working tree on 498aacf (committed in a639f56 and 0edb23a),msf_group,input buffers as the ECO's last edit; cuts from 0.8 ns (slack electrical clocks pass),0.093,,0.091,,,,
r22-x22h,working tree on 498aacf (committed in a639f56 and 0edb23a),msf_top,sign-off slack electrical clocks against g22h's views,0.475,,0.009,,,,
r22-ci,b302a98,both levels,CI on a clean checkout (pass; 27 min),,,,,0,,
r22,b302a98,both levels,make signoff on a clean checkout (SIGNOFF PASS at both levels; 1 h 49 min),0.475,,0.009,,0,,
r22-release,b302a98,both levels,signoff run --release on the r22 clone (SIGNOFF PASS at both levels),0.475,,0.009,,0,,
r23-trial,c73a9fc working tree,msf_top,trunks as special nets on r22's global route; signoff slack/clocks/electrical (pass),0.523,,0.003,,,,
r23-before,b302a98,msf_top,r22's top rebuilt for the trunk and tap figures; signoff slack/clocks/electrical (pass),0.475,,0.009,,,,
r26-ci,590d4ca,both levels,CI on a clean checkout (pass; 11 min; flow at 4 cores),,,,,0,,
r26,590d4ca,both levels,make signoff on a clean checkout (SIGNOFF PASS at both levels; 43 min),0.523,,0.003,,0,,
r26-release,590d4ca,both levels,signoff run --release on the r26 clone (SIGNOFF PASS at both levels),0.523,,0.003,,0,,
r26-ci-docs,1ca0d8b,both levels,CI on a clean checkout after the release records (pass; 11 min; flow at 8 cores),,,,,0,,
r28,0e39d07 working tree,msf_top ECO,table check ECO on release 1.1's routed top; signoff on msf_top_eco (SIGNOFF PASS; 31 checks) and make signoff-eco (pass),0.297,,0.031,,0,530277,22423
r29,7d45ba8,both levels and the ECO,make signoff on a clean checkout (SIGNOFF PASS: partition; top release 1.1; top release 1.2 ECO; 77 min),0.297,,0.031,,0,530277,22423
r29-ci,7d45ba8,both levels and the ECO,CI on a clean checkout (pass; 1122 s; flow at 4 cores beside r29),,,,,0,,
r29-release,7d45ba8,both levels and the ECO,signoff run --release on the r29 clone (SIGNOFF PASS: partition 30; top 31; ECO 32 checks),0.297,,0.031,,0,530277,22423
r29-ci-docs,69481fc,both levels and the ECO,CI on a clean checkout after the release records (pass; 1130 s; 8 cores),,,,,0,,
r30-partition,82aa76a working tree,msf_group,spare-cell trial to GDS and ECO; spare check pass; sign-off structure failed on tie cells named as their nets,,,,,0,,
r30-top-1,82aa76a working tree,msf_top,spare-cell trial; tree stage stopped on H-tree buffers over a spare group (DPL-0033),,,,,,,
r30-top-2,3bbcb69 working tree,msf_top,routed; spare check failed (registers in the channels up to 1350 um from a spare register),0.878,,0.029,,0,,
r30-release-1,3bbcb69,both levels,make signoff on a clean checkout stopped: partition electrical (slew 1.123 ns); top setup -0.898 ns through the strip's far branch,-0.898,,0.027,,0,,
r30-top-3,f96e88f working tree,msf_top,registers moved out of the channels; global route congested in the centre channel; routed clean with congestion allowed,0.521,,0.030,,0,,
r30-release-2,f96e88f,both levels,make signoff on a clean checkout stopped: partition spare check (307 um); CI failed the same,,,,,0,,
r30-top-4,d5a6c9e working tree,msf_top,Metal5 thin-patch nets routed again; slack electrical clocks routing pass,0.586,,0.029,,0,,
r31,d5a6c9e,both levels,make signoff on a clean checkout (SIGNOFF PASS: partition 29; top 30; 49 min),0.041,,0.029,,0,544042,23538
r31-ci,d5a6c9e,both levels,CI on a clean checkout (pass; 1082 s; beside r31),,,,,0,,
r31-release,d5a6c9e,both levels,signoff run --release on the r31 clone (SIGNOFF PASS: partition 30; top 31 checks),0.041,,0.029,,0,544042,23538
r31-ci-docs,3487ac6,both levels,CI on a clean checkout after the release records (pass; 805 s; 8 cores),,,,,0,,
r32-group-1,be122c9 working tree,msf_group,ECO with the forward hop's new budget; sign-off slack: a bank read path at -0.080 ns,-0.080,,0.049,,0,,
r32-group-2,be122c9 working tree,msf_group,setup repaired with 0.15 ns in hand; slack pass; slew 1.41 ns on a net led 2.9 mm round bank 0,0.110,,0.049,,0,,
r32-group-3,be122c9 working tree,msf_group,global routing capacity cut in the east margin and a fourth round; unchanged results; slew 1.41 ns,0.246,,0.049,,0,,
r32-group-4,be122c9 working tree,msf_group,blockages in the east margin while the ECO routes; slack electrical routing pass,0.566,,0.049,,0,494687,27719
r32-top-1,6ee6f10 working tree,msf_top,first top on the mended RTL; capture setup -0.553 ns on scan_en; slew 1.139 ns,-0.553,,0.028,,0,,
r32-group-lead,6ee6f10 working tree,msf_group,SRAM lead 0.05 ns for the flat skew; recovery -0.123 ns on the reset; not kept,-0.123,,0.050,,,,
r32-top-2,6ee6f10 working tree,msf_top,capture setup repaired on the routes; slack pass; slew 1.31 ns on two lookup nets,0.364,,0.028,,0,,
r32-top-3,6ee6f10 working tree,msf_top,last slew round on the final routes; slack electrical routing pass,0.356,,0.028,,0,561346,24965
r32,54ad155,both levels,make signoff on a clean checkout (SIGNOFF PASS: partition 29; top 30; own checks: flat skew; partition hold area; band fast lag fail; 51 min),0.356,,0.028,,0,561346,24965
r32-ci,54ad155,both levels,CI on a clean checkout (pass; 1408 s; beside r32),,,,,0,,
r32-release,54ad155,both levels,signoff run --release on the r32 clone (SIGNOFF PASS: partition 30; top 31 checks),0.356,,0.028,,0,561346,24965
r32-ci-docs,4ee5720,both levels,CI on a clean checkout after the release records (pass; 1352 s; 8 cores),,,,,0,,
r33-eco-trials,b6e04f2 to 6c679b0 working tree,msf_top ECO,twelve ECO trials of release 1.4's routed top judged by sign-off's slack; frozen and equivalence (clock nets held; read data release from the reset tree: -0.8 ps and -8 ps; through a buffer kept),0.355,,0.028,,0,561972,25039
r33,e276d47,both levels and the ECO'd top,make signoff on a clean checkout (SIGNOFF PASS: partition 29; top 30; ECO'd top 31; own checks: flat skew; partition hold area; band fast lag fail; 109 min),0.355,,0.028,,0,561972,25039
r33-ci,4dc819a,both levels and the ECO'd top,CI on a clean checkout (pass; 3129 s; beside r33),,,,,0,,
r33-release,e276d47,both levels and the ECO'd top,signoff run --release on the r33 clone (SIGNOFF PASS: partition 30; top 31; ECO'd top 32 checks),0.355,,0.028,,0,561972,25039
r34-ci,521d574,both levels and the ECO'd top,CI on a clean checkout after the documents' reset corrections (pass; 2153 s),,,,,0,,
