run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
first synthesis,dce14a2,synthesis,,,,,,3120000,77622 cells at PQ_SEGMENTS 128
sizing,33d64e8,synthesis,,,,,,3112056,74935 cells at PQ_SEGMENTS 64
placement,33d64e8,detailed placement,0.24,0.00,0.09,,,3297599,ss setup and ff hold with ideal clocks
ci rehearsal,42fd648,global placement and scan,,,,,,,make -j 2 ci on a clean clone: all passed in 32 min
backend trial,c0c9665 placement,detailed route (scratch),-0.18,-0.18,-0.04,0,318,,insertion 6.57 ns and skew 1.08 ns at ss; scripts not landed in this state
stops run,af159ac,bench,,,,,,,+test=stops failed on the old RTL (S2 and S3 records lost); 16 of 16 bench items pass with the fix
clock tree trials,270979e placement,clock tree (scratch probes),0.10,0.00,0.04,,,,latest sink before balance 6.01 ns with gate clones and 800 um spine segments; 5.83 ns with gates moved to their registers
repair stage trials,270979e,repair after routing (second run of the scripts on the earlier RTL),,,,,,,stopped on DRT-1010 (extraction in the same session) then DRT-1231 (blocked pin) then GRT-0232 and DRT-0352; each fixed in flow/eco.tcl
final placement,270979e (RTL 41be5a7),detailed placement,0.08,0.00,0.08,,,,ideal clocks; spare cells 4.31%; farthest logic cell 77 um from a spare
final route,270979e (RTL 41be5a7),detailed route (extracted),-0.31,-1.55,-0.03,0,0,,insertion 6.19 ns and skew 1.22 ns at ss before repair
sign-off first,1995510,final (whole signoff run),-1.50,-12.19,-0.079,0,22,863690,8 clock trunk nets open; insertion 6.20 ns skew 1.49 ns
sign-off second,f738d91,final (whole signoff run),-1.48,-12.24,0.084,0,0,863675,DRC and LVS clean; insertion 6.20 ns skew 1.20 ns; IR 0.57% after the feed points were generated again (a8d015a)
h-tree trial,cfa4ee7 tree with one inverter per node,clock tree stage (placement parasitics),0.10,0.00,0.04,,,,insertion 4.72 ns skew 0.39 ns; global route 4.79 ns skew 0.60 ns
h-tree per branch,43143fb,clock tree stage (placement parasitics),0.08,0.00,0.04,,,,insertion 3.99 ns skew 0.38 ns; 451 spare clusters 5.27% of placed cells
grt of the first run,c4b4d82,global route,,,,,,,stopped: DPL-0036 inside repair_antennas then DPL-0033 after the wider legalization
grt with ties at macro edges,b485fa8,global route,-0.26,,0.15,0,,,passed; insertion 4.10 ns skew 0.59 ns (global routes)
routed,b485fa8,detailed route (extracted as sign-off),0.29,0.00,0.10,,0,,insertion 3.71 ns skew 0.52 ns; 4909 diodes on 797 nets
first repair round,b77177a,repair after routing (5_4),0.37,0.00,0.09,,0,,3645 diodes removed 1264 kept then about 1200 added; second round stopped with DRT-0206
final,e3b55e6,final (flow extraction),0.37,0.00,0.089,,,776343,insertion 3.23 ns skew 0.617 ns; spares 4.53%; whole signoff in runs/closure.rst
second repair round,b77177a,repair after routing (5_6),,,,,,,stopped twice in detailed routing with DRT-0206 on H-tree nets (with and without the diode removal)
a1 eco on this final,e3b55e6,A1 ECO (8_1_eco_a1),,,,,,,stopped in detailed routing with DRT-0206 on clock_trunk_1
partial sign-off,e3b55e6,final (whole signoff run stopped at 19:50),pass,,pass,,,776343,slack passed both modes ss tt ff; lvs and parasitics failed on 76 open H-tree nets; electrical 212 slew and 9 cap pins at ss
first repair round held,b26f780,repair after routing (5_4),0.29,0.00,0.10,,28,,start figures from 5_route extraction; tree nets held; 8367 s; 3645 diodes removed then 1214 added in five antenna rounds; 0 open nets extracted
final,60ef614,final (6_final),,,,,,776348,insertion 3.716 ns skew 0.527 ns; spares 4.53%; signoff lvs 43 shorts (held tree nets against rerouted nets)
a1 eco,6d6cda7,A1 ECO on final of 60ef614 (scratch),,,,,2,,25 and 22 spare cells; 1 antenna violation (sum_relay3 met1); XOR below mcon PASS
clean clone,b26f780,make signoff from a clean clone (stopped),,,,,,,databases through 5_route byte-identical to the working build in 1 h 52 min; stopped in the repair round
first repair round held (trial 1),b26f780 (uncommitted draft),repair after routing (5_4),,,,,,,stopped in the first detailed route with DRT-0218 (guides of the held special nets); guides now set aside with the wires
first repair round held (trial 2),b26f780 (uncommitted draft),repair after routing (5_4),,,,,1,,routed then stopped writing access points with DRT-0300; pin access now runs first and the router reads it
a1 eco every net held,b26f780 (uncommitted draft),A1 ECO on the previous A0 final (scratch),,,,,22,,holding all unchanged nets left 22 met1 shorts and spacing markers; the tree alone held instead routed clean with an empty XOR
a1 eco old patches,60ef614,A1 ECO on final of 60ef614 (make eco-a1 and eco-a1-c2),,,,,2,,patches of e3b55e6: 4 antenna violations (3 for change 2 alone) and 2 met1 markers against held clock_htree_3_138; led to the diodes of 6d6cda7
whole sign-off,60ef614,final (make signoff started 00:45; unfinished at landing),pass,,pass,,77,776348,slack 45/45 pass; lvs 43 shorts and routing violations all on held tree nets; drc 77 spacing; clocks 216 pins over 150 ps at tt; electrical 115 slew and 6 cap pins at ss
a1 whole sign-off,60ef614,A1 on patches of e3b55e6 (unfinished at landing),,,,,,,lock design size structure equiv 6/6 frozen 9/9 passed before landing
hold trial obstructions grown,60ef614 (uncommitted draft),5_eco_1 with 84 neighbour nets unwired (scratch),,,,,1127,,held nets special after pin access with obstructions grown by the rule's extra spacing: 1127 met3 spacing markers through iteration 16 as with the first form
hold trial obstructions exact,60ef614 (uncommitted draft),5_eco_1 with 84 neighbour nets unwired (scratch),,,,,33,,same with exact obstructions: 1127 markers again then 33 at the end; the router keeps its pin-access copy of the held nets
hold trial pins off,60ef614 (uncommitted draft),5_eco_1 with 84 neighbour nets unwired (scratch),,,,,0,,second form (pins off under obstructions): 0 markers in five iterations in 313 s; no short at the 102 places sign-off named
repair round 1 second hold,ad341de,repair after routing (5_4_eco),,,,,0,,1884 s; 938 nets changed; diodes 3645 removed 1264 kept then 794+243+113+37
repair round 2 second hold,ad341de,repair after routing (5_6_eco),0.32,0.00,0.10,,0,,774 s; 13 slew and 1 cap repaired; 227 nets changed; 18 diodes
whole sign-off,ad341de,final (make signoff 05:22 to 07:14),0.319,,0.093,,0,776428,SIGNOFF FAIL: routing drc lvs fail only on stale pending rows; open clocks (229 pins at tt) and electrical (1 net); spares 4.53% fail; clock 3.724/0.533 ns
a1 eco patches 6d6cda7,ad341de,A1 ECO on final of ad341de,,,,,0,,0 router markers; sign-off antenna: 3 nets (met3 508 met2 589 met1 782)
a1 eco patches 5c07d0d,ad341de,A1 ECO on final of ad341de,,,,,0,,0 markers 0 antenna; whole A1 sign-off: net9687 open in 3 pieces (pin access point outside its guides)
a1 eco pin guides,46fabb3,A1 ECO on final of ad341de,,,,,0,,167 pin guides added; 0 markers 0 antenna; scratch extraction 0 open nets but sign-off still finds net9687 open
a1 whole sign-off,46fabb3,A1 on final of ad341de (make signoff-a1),,,,,,,"SIGNOFF FAIL 3936 s: lvs routing parasitics on net9687 open (4 pieces, commit_request_seen RESET_B); clocks 247 pins; electrical 12 slew 2 cap; equiv frozen drc antenna slack XOR pass"
a1 c2 checks,46fabb3,change 2 alone on final of ad341de (signoff --only),,,,,,,"equiv 6/6 frozen 9/9 antenna pass; lvs fails on net9687 open; XOR below mcon PASS"
a1 eco reset from net9688,46fabb3 (uncommitted patch trial),A1 ECO on final of ad341de,,,,,0,,"reset gate fed from the 12-pin reset branch net9688: 0 markers; sign-off --only: LVS and routing pass (no open), antenna fails on net9688 (met2 508 at spare_406_and2/A); patch not committed"
correlation,ad341de,final (make correlation after make signoff),0.319,,0.093,,,,"first compare FAIL on func ss hold (flow 0.414 is a removal check, sign-off hold 0.606); after scripts/correlation.py took the worst of hold/removal/output-hold (46fabb3) 12 of 12 within 1 ps"
r7 quantizer slack,ad341de,final A0 and A1 (own session with sign-off ss SPEF),6.43,,,,,,"A0 +6.43 ns into u_diff/code[4] (asked 6.5); A1 +2.58 ns on layout of 5c07d0d and +2.54 ns on layout of 46fabb3"
tree span trial,a5112c6 (scratch),clock tree stage on the placement of ad341de (scratch),,,,,,,"clock pins over 230 ps at ss with placement parasitics 184 (worst 316 ps) before, 0 (worst 188 ps) with the span bounds and the ctrl_clk split"
electrical step trial,a5112c6 (scratch),electrical step on the round-2 database of ad341de (scratch),,,,,0,,wire16664 clkbuf_1 to clkbuf_2; 9 nets rerouted; 0 violators left
routed,c90fa01,detailed route (extracted as sign-off),0.27,,0.10,,0,,"2,816 s; 3,501 surplus diodes removed and 1,305 kept at the first round"
first repair round,2822f76,repair after routing (5_4_eco),,,,,0,,"2,654 s; quantizer reserve: 8 endpoints up to 0.287 ns short, 5 cells resized; byte-identical in a clean clone of 2822f76"
second repair round,c90fa01,repair after routing (5_6_eco),0.23,,0.11,,0,,"746 s; 15 slew violations repaired; first try stopped on the tie padding check (DPL-0033), mended in c90fa01"
electrical step,c90fa01,electrical step (5_8_electrical),0.22,,0.11,,0,,"363 s; wire17090 clkbuf_1 to clkbuf_2; 22 nets rerouted"
whole sign-off,c90fa01,final (make signoff 13:44 to 15:05),0.225,,0.105,,0,790574,"SIGNOFF PASS (29 checks); every own check passes; clock 3.822/0.557 ns; clock pin slew at tt 132 ps; spares 4.09%; IR 0.518%; 138.2 mW; R7 +6.62 ns"
a1 trials,c90fa01 (scratch patches),A1 ECO on final of c90fa01 (4 threads),,,,,0,,"reset from net9688: sign-off lvs and routing pass; de_value[0] driven whole: antenna met3 2,624; relay halfway: met2 435 (flow check); relay at two thirds: 0 violations"
a1 eco,7f282d8,A1 ECO on final of c90fa01 (make eco-a1),,,,,0,,"26 and 21 spare cells; 0 router markers; 0 antenna violations (flow check)"
a1 c2 eco,7f282d8,change 2 alone on final of c90fa01 (make eco-a1-c2 and a1-c2-xor),,,,,0,,"21 spare cells; 0 markers; XOR below mcon PASS; signoff --only: equiv 6/6, frozen 9/9, antenna pass"
whole sign-off (stopped),c90fa01,final (make signoff 13:05),,,,,,,"killed after 1,941 s when memory ran out with four scratch runs beside it; lock design size structure equiv antenna had passed; rerun at 13:44"
clean clone,2822f76,make signoff from a clean clone (stopped),,,,,,,"5_route and 5_eco_1 byte-identical to the working build (1 h 45 min to the routed database, round 1 2,198 s); stopped in round 2, which stops on the tie padding check mended in c90fa01"
a1 whole sign-off,7f282d8,A1 on final of c90fa01 (make signoff-a1 from 13:50; unfinished at landing),,,,,,,"lock design size structure frozen 9/9 equiv 6/6 crossings bench 16/16 antenna placement lvs 11/11 drc passed; nothing failed by 15:45"
a1 whole sign-off,b2372a5,A1 layout of 7f282d8 (make signoff-a1 16:52 to 19:12),0.225,,0.105,,0,790574,"SIGNOFF PASS (30 checks); signoff run 8,164 s at 4 jobs; frozen 9/9 (0 added/removed/resized/moved, 87 nets rerouted); equiv 6/6; LVS 11/11; IR 0.518%; 138.2 mW; mutants 28/30 and 19/20 (22 and 104 alive); coverage 99.4/98.2%; XOR below mcon empty (163 s)"
clean clone a0,b2372a5,make signoff from a clean clone in one call (16:52:21 to 20:20:01),0.225,,0.105,,0,790574,"12,460 s in all, 4,361 s of checks; SIGNOFF PASS (lock N/A: no lock beside the clone); every own check passes; 5_route, 5_eco_1 and 6_final.odb/.def/.v byte-identical to the working build; runs/signoff.csv rewritten unchanged"
clean clone a1,b2372a5,make signoff-a1 from a clean clone (stopped),,,,,,,"A1 layout (6_final.odb) byte-identical to the working build at 8,298 s (19:11); stopped at 19:21 in its signoff run to free memory for the release runs"
a0 release,df6bb48,signoff run signoff/pde.toml --release on the final of c90fa01 (19:21 to 21:22),0.225,,0.105,,0,790574,"SIGNOFF PASS at release (30 passed, 4 N/A); 7,252 s at 4 jobs; lock 2/2; record 20/20; mutants 29/30, 20/20"
a1 release,8f8a625,signoff run signoff/pde_a1.toml --release on the A1 layout of 7f282d8 (20:14 to 21:33),0.225,,0.105,,0,790574,"SIGNOFF PASS at release (31 passed, 3 N/A); 4,748 s at 6 jobs; record 20/20; mutants 29/30, 20/20 with edges and abandon in the A1 list; coverage 99.7/97.8%"
release attempts,df6bb48 to 8f8a625,signoff run --release (stopped or killed),,,,,,,"A0 first try (18:12) killed by the kernel at about 19:06 (memory); A1 tries: one stopped by hand to change the bench list, one failed design at once (17 bench runs, at most 12), one killed by the kernel at 20:06 (memory)"
a1 change 2 alone,19c0b52,signoff run signoff/pde_a1.toml on the layout of make eco-a1-c2 (22:21:47 to 23:34:38),0.224,,0.105,,0,790574,"SIGNOFF PASS (31 passed, 3 N/A); 4,371 s at 6 jobs, no --record; frozen 9/9 with 40 nets rerouted; equiv 6/6; mutants 28/30, 19/20 (17, 22, 104 survive with the older A1 list); coverage 99.4/98.2%"
a1 change 2 alone new list,8979da8,signoff run signoff/pde_a1.toml on the layout of make eco-a1-c2 with the full A1 bench list (23:57:58 to 01:18:00),0.224,,0.105,,0,790574,"SIGNOFF PASS (31 passed, 3 N/A); 4,802 s at 6 jobs, no --record; mutants 29/30, 20/20 (only 17 survives); coverage 99.7/97.8%"
clean clone a1,19c0b52,make signoff-a1 from a clean clone in one call (22:20:48 to 01:33:28),0.225,,0.105,,0,790574,"11,560 s in all (A0 flow 6,393 s, ECO 242 s, signoff run 4,647 s, XOR 185 s); SIGNOFF PASS (29 passed; lock and record N/A); XOR below mcon empty; A0 and A1 final odb/def/v byte-identical to the working build; runs/signoff.csv rewritten unchanged"
release 1.0 rebuilt,db5eabf,final of a clean clone (8 threads; make paths on it at fbe6038),0.225,,0.105,,,,"own extraction: 387 of 564 SRAM inputs over 0.3 ns and 281 over 0.5 ns at ss, worst 1.491 ns (din0) and 1.254 ns (addr0); capture mode first -9.812 ns setup, then +4.785 setup and +0.064 hold; floorplan check fails the pin pitches"
1.1 placement,34855a7,detailed placement (placement parasitics),0.08,0.00,0.07,,,,"drivers moved to the SRAM pins, gates too: 9 SRAM inputs over 0.5 ns (nand2_1 at 0.549 ns); stopped and changed to flip-flops only"
1.1 early,707defa,signoff run --early on 3_3_scan,,,,,,,"SIGNOFF PARTIAL with lock placement exceptions constrained sdc passed, func shift and capture"
1.1 first final,ffb60df,final (own extraction; make paths),0.097,,0.008,0,0,,"setup on a pooling clock gate enable; hold 0.008 in capture (scan_en into spare_30_flop/SCE), 0.106 in func and shift; SRAM inputs 83 over 0.3 ns, 0 over 0.5 ns (worst 0.489); electrical step left u_pool/_20941_ at 1.81 ns; A1 ECO 1 antenna violation (sum_set met3 789)"
1.1 second run,d7cf556,repair rounds with +0.25/+0.11 margins (stopped),,,,,,,"electrical stage stopped when flow/eco.tcl was edited while it ran (invalid command name n0 at line 482)"
1.1 final,7f5e590,final (own extraction; make paths and clock-check),0.262,,0.111,0,0,,"hold 0.111 in func shift and capture; clock 3.807/0.557 ns; SRAM inputs 83 over 0.3 ns, 0 over 0.5 ns (worst 0.455); one slew violator left (wire17467 1.51 to 1.55 ns); ctrl_clk port 233.8 fF; no signoff run yet"
1.1 a1 eco,7f5e590,A1 ECO on the final of 7f5e590 (make eco-a1),,,,,0,,"26 and 22 spare cells; 0 router markers; 0 antenna violations (flow check)"
1.1 a1 xor and paths,7f5e590,A1 layout of make eco-a1 (make a1-xor and make paths-a1),0.262,,0.111,,,,"XOR below mcon PASS (187 s); SRAM inputs 0 over 0.5 ns; spare check on the A0 final: 4.18% but wire12562 106.2 um from a spare"
bench lists a0,818967f (working tree on a0cb65d),signoff run --only lock design bench coverage mutants (A0),,,,,,,"PASS: bench 16/16, mutants 29/30 and 20/20 (17 survives; proved equivalent by tb/formal/height.sby), lines 100% branches 98.9%; 7,102 s at 4 jobs"
bench lists a1,818967f (working tree on 34855a7),signoff run --only lock design bench coverage mutants (A1),,,,,,,"PASS: 17 tests in 12 runs; mutants 29/30 and 20/20; lines 100% (791/791) branches 98.905%; register block line 280 covered; 6,645 s"
bench lists a1 c2,818967f (working tree on 7f5e590),signoff run --only lock design bench (change 2 alone),,,,,,,"PASS: bench 16/16, 17 tests in 12 runs, 2,230 s; coverage and mutants not run"
capture early 3b534ff,3b534ff,signoff run --early (three modes) on 3_3_scan.odb,,,,,,,"PASS exceptions, sdc, constrained: scan_en bounded to 11.2 ns like the resets; the false-path form failed constrained in CI, a 38.8 ns bound failed sdc (at most 11.2)"
1.1 final of 8f4d5bf,8f4d5bf,final (own extraction; make paths-a0),0.258,,0.115,0,0,,"ctrl_clk pin buffer, scan_en spares on the port buffer, spare cover of the free area (spares 4.13%, farthest 87.9 um); u_hist_s2_b addr0[6] 0.623 ns after the electrical step's reroute (11 diodes); A1 ECO stopped with DRT-0218 on net9900 and net11623"
a1 c2 coverage and mutants,8f4d5bf,signoff run --only lock design bench coverage mutants (change 2 alone),,,,,,,"PASS: bench 16/16, lines 100% (790/790), branches 98.897%, mutants 29/30 and 20/20 (17 survives, proved equivalent); 7,489 s at 4 jobs"
1.1 final of 1a1d40f,1a1d40f,final (own extraction; make paths),0.258,,0.115,0,0,,"second electrical step upsized macro_driver_143; SRAM inputs 88 over 0.3 ns, 0 over 0.5 ns (worst 0.462); no slew, capacitance or fanout violator; capture setup 2.625; spares 4.13%"
1.1 a1 eco,0a9343c,A1 ECO on the final of 1a1d40f (make eco-a1),,,,,0,,"26 and 23 spare cells; 21,702 lone li1 guides joined; 2 dropped vias put back; 0 router markers; 0 antenna violations; XOR below mcon PASS in a trial (build/pde_a1_try)"
1.1 signoff a0 (stopped),1a1d40f,make signoff (signoff run --record) on the final of 1a1d40f,0.258,,0.115,,0,,"FAIL clocks (ctrl_clk port skew 0.705 ns, at most 0.6) and crossings (raw resets in capture unlisted); 24 other finished checks pass (slack 66/66, electrical, lvs, drc, antenna, routing, gatesim, mutants); power, ir, levels, goals, faults, record and own checks not reached at the session's stop; setup and hold figures are the flow's own"
1.1 crossings a0,44a7767,signoff run --only crossings on the final of 1a1d40f,,,,,,,PASS 12/12 with the capture entry for the raw resets
1.1 signoff a1 (stopped),0a9343c,make signoff-a1 on the A1 layout of 0a9343c,,,,,,,"passed lock, design, size, structure, equiv 6/6, frozen 9/9 before the session's stop; the rest not reached"
1.1 clean clone,f5c9aa1,make signoff from a clean clone (A0 flow and own A0 checks; sign-off runs stopped),0.267,,0.122,,,793925,"A0 flow 12,960 s (23:06 to 02:42; route 4,188 s); fast-forwarded to c520cf0 (pending emptied) before the checks; clock-check 3.783/0.548 ns, scan-flush, reset-x, floorplan (46.28%), spares (4.13%, farthest 87.9 um) pass; A0 signoff run stopped by hand after 11 s; A1 ECO stopped on invalid command name NULL (mended in 8d51297)"
1.1 a1 eco,8d51297,make eco-a1 on the A0 final of f5c9aa1,,,,,0,,"26 and 23 spare cells; 0 router markers; 5 dropped vias put back; 0 antenna violations; make a1-xor PASS (358 s); clock-check, scan-flush and reset-x on A1 pass"
1.1 paths,8d51297,final (own extraction; make paths),0.267,,0.122,,,,"A0 and A1: func setup +0.267, capture +2.878, hold +0.122 in every mode; SRAM inputs 85 over 0.3 ns, 0 over 0.5 ns (worst 0.462); R7 quantizer +6.58 (A0), +2.76 (A1); ctrl_clk port registers 0.514 ns around their mean (own script)"
1.1 signoff a1 --only (stopped),8d51297,"signoff run signoff/pde_a1.toml --only (all but bench, coverage, mutants) on the A1 layout",,,,,,,"lock, design, size, structure, equiv 6/6 and frozen 9/9 passed; stopped by hand at 03:33 after 30 min, because the two runs side by side waited on each other's memory and the A0 run had started no layout tool for 45 min"
1.1 signoff a0 --only (stopped),c4a6677,"signoff run signoff/pde.toml --only (all but bench, coverage, mutants) on the A0 final of f5c9aa1",,,,,,,"lock, design, size, structure, equiv 6/6 and antenna passed; stopped by hand at 03:54 after 71 min: its gate-level and activity Verilator builds had compiled for over an hour, and no other tool had started behind them"
1.1 signoff a0 layout checks,b5257c0,"signoff run signoff/pde.toml --only (layout and timing checks) --record on the A0 final of f5c9aa1",0.267,,0.122,,0,793925,"SIGNOFF PARTIAL, 17 of 17 passed: lock placement grid crossings macros parasitics electrical 28/28 slack 66/66 corners exceptions clocks 24/24 (ctrl_clk port skew within 0.6 ns) sdc constrained routing rtl lvs 11/11 drc 3/3; 2,746 s at 6 jobs; 11 figures recorded"
rtl mends first flow (stopped),d3a46fc,"make signoff from a clean clone of 16949ff, stopped by hand in global routing",-0.51,-2152.58,0.04,,,,"clock tree stage: the scan_en bound still counted 7.4 ns of functional input delay (an input delay with a reference pin can be neither replaced nor unset), 11,786 scan enable pins repaired (-2.476 ns before, -0.515 ns after)"
rtl mends early,0885d4e,"signoff run --early on the scanned placement of the first flow, with the constraints of 0885d4e",,,,,,,"sdc 33/33, constrained 26/26 (scan_en timed by set_max_delay alone), exceptions 3/3 PASS"
rtl mends clean clone,0885d4e,"make signoff from a clean clone (A0 flow, then both lanes)",0.35,0.00,0.14,0,,796573,"A0 flow 8,870 s with the first register block form (2cf8c2b); global route no overflow; A1 lane failed in the ECO (dropped via on net117, mended in c5237b2); A0 whole sign-off run stopped at the session's end after design, size, structure, equiv 6/6, placement 4/4, antenna, crossings 12/12, lvs 11/11, drc 3/3 PASS and coverage ERROR (bench of that commit fails reset_ctrl on this RTL)"
rtl mends a1 eco (stopped),c5237b2,make eco-a1 on the A0 final of 0885d4e,,,,,,,"stopped: the dropped via on spare_177_low had other met1 within spacing of every pad form (mended in b765b03)"
rtl mends a1 lane,b765b03,"make signoff-a1-lane by hand on the A0 final of 0885d4e",0.354,,0.144,,0,,"26 and 23 spare cells, 67 nets changed, 0 router violations, 3 dropped vias put back (one as li1 alone), 0 antenna; A1 sign-off run stopped at the session's end after design, size, structure, equiv 6/6, frozen 9/9, crossings 12/12, antenna PASS; drc, lvs and the XOR not reported"
rtl mends paths and own checks,b765b03,"make paths, clock-check, floorplan, spares, reset-x on the A0 final of 0885d4e and its A1",0.355,,0.144,,,796573,"A0 func +0.355, capture +2.170, hold +0.144; A1 +0.354, +2.169, +0.144; SRAM inputs 87 over 0.3 ns, 0 over 0.5 ns (worst 0.471); clock 3.784/0.545 ns (A0 and A1); utilization 46.27%; spares 4.22%, farthest 84.5 um; reset-x PASS"
rtl mends bench (first form),1120b93,"signoff run --only bench,coverage,mutants on the RTL of 2cf8c2b with the new tests",,,,,,,"bench 11 of 12 runs: reset_ctrl,reset_commit fails (first request after a control reset acknowledged one edge late); coverage and mutants did not run"
rtl mends bench (second form),1120b93,"A0 and A1 bench lists built with Verilator -O0 outside sign-off, RTL of 892401f",,,,,,,"12 of 12 runs BENCH PASS in each list; stop_sof and reset_commit each fail on the RTL of 148fe38 (23 and 25 checks missed)"
rtl mends a0 flow,04a31d7,"make signoff from an empty build folder: A0 flow, RTL of 892401f",0.50,,0.15,0,0,794039,"flow's own slack after both electrical steps; global route without overflow (18.65%); stages 16,145 s; the whole sign-off run was stopped after lock, design, size, structure PASS"
rtl mends a0 paths and own checks,04a31d7,"make paths-a0, clock-check, floorplan, spares, reset-x, scan-flush on the A0 final",0.499,,0.149,,,794039,"capture +1.590, shift +5.230; SRAM inputs 86 over 0.3 ns, 0 over 0.5 ns (worst 0.468); clock 3.846 ns, skew 0.620 ns FAIL; utilization 46.28%; spares 4.11%, farthest 83.2 um; reset-x PASS; scan-flush PASS (8 chains, 11,289 flip-flops)"
rtl mends a1 eco (stopped),04a31d7,make eco-a1 in make signoff on the A0 final of 04a31d7,,,,,,,"stopped: DRT-1231 at u_regs/curve_address[7]$_DFF_PN0_/RESET_B (net9852, which the ECO does not change); 67 nets changed before the route"
rtl mends sources a0,04a31d7,"signoff run signoff/pde.toml --only lock,design,bench,coverage,mutants",,,,,,,"lock, design, bench 16/16, coverage 3/3 (lines 100%, branches 98.9%), mutants 2/2 (29 of 30, control 20 of 20) PASS; verdict PARTIAL by the option"
rtl mends clock skew trim (trial),04a31d7,"last electrical step of the changed flow/eco.tcl by hand on the 5_eco_3 of 04a31d7, then finish, clock check and make paths' script",0.499,,0.149,,0,,"3 delay cells one step faster, 87 nets rerouted, 0 router violations, 0 antenna; clock 3.776 ns, skew 0.550 ns PASS; capture +1.585; SRAM 86 over 0.3 ns, 0 over 0.5 ns"
rtl mends a1 eco retry,a0e869c,"make eco-a1 stage by hand on a copy of the A0 final of 04a31d7, 6 threads",,,,,0,,"attempt 1 stopped with DRT-1231 at u_regs/curve_address[7]$_DFF_PN0_/RESET_B (net9852); attempt 2 with net9852 unwired routed to 0 violations"
rtl mends a0 flow with skew trim,c32e972,"make signoff: A0 stages from 5_3_extract on (flow of ba4d8e6), 8 threads",0.50,,0.15,0,0,794020,"flow's own slack after both electrical steps; last step trimmed 3 delay cells (earliest sink 3.226 ns); stages 1 h 56 min"
rtl mends a0 sign-off,c32e972,"make signoff, A0 lane: signoff run signoff/pde.toml --record and the own checks",0.499,,0.149,,0,794020,"SIGNOFF PASS (29 passed, 5 not applicable) in 4,320 s; capture +1.585, shift +5.230; IR drop 0.52%; 138.7 mW; clock 3.776/0.550 ns; scan-flush 11,289 flip-flops; reset-x, floorplan 46.28%, spares 4.11% pass"
rtl mends a0 paths,c32e972,make paths-a0 on the A0 final,0.499,,0.149,,,794020,"SRAM inputs 86 over 0.3 ns, 0 over 0.5 ns (worst 0.468)"
rtl mends a1 first patch,c32e972,"make signoff, A1 lane: make eco-a1 and signoff run signoff/pde_a1.toml (stopped after the antenna failure)",,,,,,,"ECO: attempt 2 routed clean (net9852 unwired); antenna FAIL: de_value[0] met3 ratio 428 at spare_323_and2/A, u_regs/_0038_ met3 ratio 1279 at spare_181_or2/A; lock, design, size, structure, equiv, bench, grid, coverage, frozen passed"
rtl mends a1 second patch,5bd9dbc,"make eco-a1 and make signoff-a1 in build/pde_a1r, make a1-xor, own A1 checks",0.499,,0.149,,,,"antenna FAIL: net9169 met3 ratio 1294 at place9168/A (unchanged A0 net rerouted); XOR below mcon PASS; clock 3.776/0.550; scan-flush 11,289; reset-x PASS; capture +1.581; drc not finished; every other check passed"
rtl mends a1 hold trial,5bd9dbc,"eco_a1.tcl changed by hand to hold net9169 as routed (not kept), make eco-a1 in build/pde_a1s",,,,,4,,attempt 3 left 4 router violations; stopped
bench build trial (inline),a0e869c,"Verilator build of the bench with /* verilator no_inline_task */ on every task, outside sign-off",,,,,,,failed: Verilator refuses non-inlined tasks that reach module variables (IMPURE); not kept
bench build trial (processes),c32e972,"sign-off's Verilator command and -O1 on the bench with one process per test, outside sign-off, A0 and A1 lists",,,,,,,built in 1 min 55 s (8 jobs); 12 A0 runs print line for line as under sign-off before; 12 A1 runs BENCH PASS
rtl mends a1 antenna diodes eco,a6ebb33,make eco-a1 on the signed-off A0 final (8 threads),,,,,0,,"3 attempts, 1,606 s: 1 DRT-1231 at net9852; 2 routed clean, check_antennas net9169 at place9168/A; 3 spare_198_diode on net9169, 0 router violations, 0 antenna violations; change 1 26 spares, change 2 24, 1 antenna diode; 6 dropped vias put back (one as li1 alone)"
rtl mends a0 release trial,a6ebb33,"signoff run signoff/pde.toml --release on the signed-off A0 final, own output folder, outside make signoff",0.499,,0.149,,0,794020,"SIGNOFF PASS, 30 passed (record 20 of 20), 3,662 s"
rtl mends a1 own checks,a6ebb33,"own A1 checks on the A1 of a6ebb33: check_clock.tcl, make scan-flush, make reset-x, make paths-a1",0.499,,0.149,,,,"clock 3.776/0.550 pass; scan-flush 8 chains 11,289 flip-flops PASS; reset-x PASS; capture +1.582, shift +5.230; SRAM inputs 86 over 0.3 ns, 0 over 0.5 ns (worst 0.468)"
rtl mends a1 record,a6ebb33,"make signoff-a1 (signoff run signoff/pde_a1.toml --record, 5 jobs) on the A1 of a6ebb33",0.499,,0.149,,0,794020,"SIGNOFF PASS, 30 passed (rebuilt, levels, faults, record N/A), 4,634 s; antenna 1 of 1, drc 3 of 3, lvs 11 of 11, frozen 9 of 9, equiv 6 of 6, bench 16 of 16, mutants 2 of 2"
rtl mends views,d25cb6a,"make views and make views-a1 on the signed-off finals, beside the release run",,,,,,,"LEF, Liberty ss/tt/ff (one session each), SPEF ss/tt/ff, SDC func/shift/capture, GDS, netlist: A0 694 s, A1 763 s of stages; m_ovl_tlast clock-to-output 5.78 ns at ss, 2.09 ns at ff (first table point)"
rtl mends release,d25cb6a,"make signoff SIGNOFF_MODE=--release (5 jobs each lane), A0 final of c32e972 and A1 of a6ebb33",0.499,,0.149,,0,794020,"A0 SIGNOFF PASS, 30 passed (4,300 s); A1 SIGNOFF PASS, 31 passed (5,165 s); signoff/pending empty; own checks, XOR below mcon and a1-eco (up to date) pass; 5,938 s in all"
rtl mends ci clean clone,0103234,".ci/run on a clean clone with an empty HOME (make -j 2 ci)",,,,,,,"exit 0: sources run PARTIAL with design, bench, coverage, mutants passing; flow through scan stitching; early run PARTIAL, 4 passed; about 50 min"
rtl mends a1 diode patch line,f5c89cc,"make eco-a1 with a patch line giving place9168/A a spare diode (not kept)",,,,,,,"refused by the ECO stage at patch line 130: place9168 is a cell of the flow's repair, which a patch must not name; the mend went into the stage (a6ebb33)"
rtl mends a1 picture,eaca5ff,"make build/pde_a1/final.png (flow/image.py on the A1 DEF of a6ebb33)",,,,,,,"byte for byte the A0 picture runs/final_rtl_mends.png (metal-only change); not committed again"
