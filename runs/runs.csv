run,date,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,cell area um2,commit,note
001-partition-placement,2026-12-22,idg_part,6_place,36.5,0,-9.7,26 tracks (trial global route),not measured,3877,uncommitted on e42baf1,core 120.528 x 117.180 um at 53%; ideal clocks
002-top-functional-mode,2026-12-22,idg_top,6_place,-307.5,-84273,-9.0,not measured,not measured,not recorded,uncommitted on e42baf1,scan_en and scan_mode left open; dropped
003-top-lane-and-repair,2026-12-22,idg_top,6_place,9.9,0,-8.0,not measured,not measured,12304,uncommitted on e42baf1,lane in the spine; repair_timing at placement
004-top-congestion,2026-12-22,idg_top,6_place,-19.9,-40.8,-9.0,3848 tracks (trial global route),not measured,12547,uncommitted on e42baf1,die 533.1 x 345.3 um; density 0.35; routability-driven; spine 32.4 um
005-partition-route,2026-12-22,idg_part,9_finish (sign-off),30.5,0,5.1,0,0,4097,uncommitted on e42baf1,first route; 27 ports without a buffer; scan_mode unread
006-partition-signoff,2026-12-22,idg_part,9_finish (sign-off),30.6,0,10.3,0,0,4141,uncommitted on e42baf1,port buffers; sign-off open on scan_mode alone
007-partition-signoff-pass,2026-12-23,idg_part,sign-off PASS,30.6,0,10.3,0,0,4141,708edfe,whole sign-off passes; scan_mode allowed as unread
008-top-route,2026-12-23,idg_top,top_finish (sign-off),-31.0,-345.1,-12.9,47 tracks over the margins with no edge short of tracks,0,15277,uncommitted on bdfbcb2,second layout; shift repair; first layout -16.1 ps setup and -526.7 ps in shift; flat clk_core 442.9 to 550.6 ps
009-top-strip-and-grid,2026-12-23,idg_top,top_finish,-31.7,-309.0,2.4,no gcell edge short of tracks,0,14917,uncommitted on 492c4cf (scripts in 41787bc),north buffer strip; legal grid stacks (deck clean in V6.S M6.W.2 M7.W.2); stream inputs without a window
010-stream-budget-and-repair,2026-12-23,idg_top,top_finish,-38.0,-216.5,7.5,no gcell edge short of tracks,0,15636,uncommitted on 0fd2653 (scripts in eeeab09 with a 40 ps bank lead),partition stream budget 480/-50 (partition PASS +14.9/+10.0); routed repair trial +1.0/+6.9
011-top-signoff,2026-12-23,idg_top,sign-off FAIL,-4.0,-6.8,-70.2,no gcell edge short of tracks,0,15619,ce35a9d,first recorded whole sign-off; shift hold from scan_in; IR 3.1/3.2%; clock and data slew
012-shift-repair-and-grid,2026-12-23,idg_top,sign-off FAIL,3.8,0,8.6,no gcell edge short of tracks,0,15270,79054af,timing and IR (1.71/1.79%) met; clock slew (7 pins) and data slew (3 pins) open
013-clock-sinks-and-slew,2026-12-23,idg_top,sign-off stopped after 10 checks,6.0 (flow),0,3.4 (flow),no gcell edge short of tracks,0 (router),14749,9b2bf80,clock sinks held; routed slew ECO; hold buffers 10.1% and insertion 606 ps in the flow
014-slvt-clock-tree,2026-12-23,idg_top,SIGNOFF PASS,4.65,0,3.51,no gcell edge short of tracks,0,14556,325b0fe,SLVT clock tree; flat insertion 562.5 ps and register skew 79.6 ps; outlines open
015-partition-outline,2026-12-23,idg_part,SIGNOFF PASS,12.8,0,9.4,0,0,4196,73e1504,die 120.096 x 117.180 um with no ring; core on the die edge first shorted south pins and dropped 1.58% on VSS
015-partition-outline,2026-12-23,idg_top,SIGNOFF PASS,5.50,0,5.72,84 tracks on 82 edges (none short),0,14846,e181891,die 520.992 x 347.490 um; repeater on u_bank13's clock pair wire by the slew ECO; a 320 um pair cap missed setup by 85.8 ps and was reverted
016-supply-pins-and-scan-slew,2026-12-23,idg_part,SIGNOFF PASS,22.5,0,9.7,0,0,4188,2a824bd,supply pins on M6 alone; last slew pass with scan_en free after an INVx1 on the scan enable tree read 418 ps at sign-off
016-supply-pins-and-scan-slew,2026-12-23,idg_top,sign-off FAIL (ir),18.4,0,9.4,not recorded,0,14464,2a824bd,rebuilt on run 016's partition; IR drop on VDD 2.05% against 2.0%
017-top-grid-under-partitions,2026-12-24,idg_top,SIGNOFF PASS,18.8,0,7.9,82 tracks on 80 edges (none short),0,14768,72b4e1f,M8 pairs set from the partitions so that one pair runs under them; IR drop VDD 1.26% VSS 1.06%; GDS merge without time stamps
018-partition-scan-case-trial,2026-12-24,idg_part,9_finish (flow),5.8,0,9.6,not recorded,not measured,4193,3b3203e,scan case values cleared before each constraint read; taken back in a3ab33a
018-partition-scan-case-trial,2026-12-24,idg_top,top_global_route stopped,not reached,not reached,not reached,no gcell edge short,not measured,not recorded,3b3203e,a clock gate 93.9 um from its leaf driver against the 80 um bound; taken back
019-release,2026-12-24,idg_part,SIGNOFF PASS (release),22.5,0,9.7,0,0,4188,d2a48cd,rebuilt from an empty folder; equal byte for byte to run 016's layout
019-release,2026-12-24,idg_top,SIGNOFF PASS (release),18.8,0,7.9,82 tracks on 80 edges (none short),0,14768,d2a48cd,rebuilt from an empty folder; equal byte for byte to run 017's layout; top bench checks the NoC reset release
020-bank-clock-trial,2026-12-24,idg_top,top_finish (trial),11.5,0,not measured,not recorded,not measured,14979,uncommitted on fe5ed10,banks' lead 15 ps with a trim; flat skew over every pin 105.1 ps; hold buffers 10.05%; not adopted
021-bank-trim-and-outline,2026-12-24,idg_top,top_finish (trial),10.9,0,7.3,not recorded,0,14806,880d07c,bank clock trim in the ECO stage on run 019's floorplan; flat skew over every pin 86.3 ps; hold buffers 9.2%; adopted
021-bank-trim-and-outline,2026-12-24,idg_top,6_place and trial global route,-325.2,-48526,not measured,99 tracks (1 edge short),not measured,not recorded,uncommitted on b61058b,outline 1: spine 16.2 um and south strip 8.1 um (1.592:1); not adopted
021-bank-trim-and-outline,2026-12-24,idg_top,6_place and trial global route,-252.2,-44624,not measured,15 tracks (none short),not measured,not recorded,uncommitted on b61058b,outline 2: spine 24.3 um and south strip 4.05 um (1.573:1); not adopted
021-bank-trim-and-outline,2026-12-24,idg_top,top_global_route,-300.9,-29964,10.0,15 tracks at trial route (none short),not measured,not recorded,uncommitted on b61058b,outline 3a: die 536.11 x 336.96 um with bank groups spread (1.591:1); detailed route stopped at 22000 violations; not adopted
021-bank-trim-and-outline,2026-12-24,idg_top,top_global_route,-144.2,-3796,10.3,none at trial route,not measured,not recorded,uncommitted on b61058b,outline 3b: die 533.52 x 339.39 um (1.572:1); not adopted
022-bank-trim-signoff,2026-12-24,idg_part,SIGNOFF PASS (recorded),22.5,0,9.7,0,0,4188,e8f94ef,rebuilt from an empty folder; equal byte for byte to run 019's layout
022-bank-trim-signoff,2026-12-24,idg_top,SIGNOFF PASS (recorded),18.8,0,3.1,none short at global route,0,14806,e8f94ef,bank clock trim in the ECO stage; flat skew over every pin 84.3 ps; hold buffers 9.24%
023-release-1.0,2026-12-24,idg_part,SIGNOFF PASS (release),22.5,0,9.7,0,0,4188,015ef55,release 1.0 from a clean clone and an empty folder; equal byte for byte to run 022
023-release-1.0,2026-12-24,idg_top,SIGNOFF PASS (release),18.8,0,3.1,none short at global route,0,14806,015ef55,release 1.0; scan shift failed on the new bank model rule and passes with 25ebfb4; pin plan check fails
024-planned-pins,2026-12-24,idg_top,top_global_route (stopped by the clock sink guard),-26.6,-93.4,10.3,none short at global route,not measured,14664,cad8cc9,a link slot's clock gate stood 87.7 um from its leaf buffer against the guard's 80 um; guard set to 100 um in 51a4c18
024-planned-pins,2026-12-24,idg_part,SIGNOFF PASS (recorded),14.1,0,9.8,0,0,4255,aff398d,stream pins at the planned 0.288 um; rebuilt from an empty folder
024-planned-pins,2026-12-24,idg_top,SIGNOFF PASS (recorded),27.7,0,8.1,none short at global route,0,14707,aff398d,south pin row as planned; ECO hold margin 10 ps; flat skew over every pin 74.5 ps; hold buffers 7.52%; pin check passes
025-release-1.1,2026-12-25,idg_part,SIGNOFF PASS (release),14.1,0,9.8,0,0,4255,c26d458,release 1.1 from a clean clone and an empty folder; equal byte for byte to run 024
025-release-1.1,2026-12-25,idg_top,SIGNOFF PASS (release),27.7,0,8.1,none short at global route,0,14707,c26d458,release 1.1; hand-off check and pin check pass; outline target open
026-outline-trial-a,2026-12-25,idg_top,trial global route,-407.4,-5949,not measured,60 tracks (none short),not measured,not recorded,0b2afbb (build of its own),run 024's floorplan with the current scripts; placed -51.5 ps
026-outline-trial-b,2026-12-25,idg_top,trial global route,-223.1,-8398,not measured,60 tracks (none short),not measured,not recorded,uncommitted on 0b2afbb,run 024's floorplan with the M5 straps staggered; placed -84.6 ps
026-outline-trial-c,2026-12-25,idg_top,trial global route,-262.1,-30368,not measured,34 tracks (none short),not measured,not recorded,uncommitted on 0b2afbb,run 021's 3b (1.572:1) with the straps staggered; placed -264.5 ps
026-outline-trial-d,2026-12-25,idg_top,top_finish,10.7,0,10.2,1 track at the trial route; none short at global route,0,14589,uncommitted on 0b2afbb (the settings of d0cfa24),run 021's 3a (1.591:1) with the straps staggered; placed -26.5 ps; global route stage -15.6 ps
026-outline-trial-e,2026-12-25,idg_top,trial global route,-300.2,-13381,not measured,1 track (none short),not measured,not recorded,uncommitted on 0b2afbb,trial d's placement with 1892 long nets held to M6-M7; map unchanged
026-outline,2026-12-25,idg_part,SIGNOFF PASS (recorded),14.1,0,9.8,0,0,4255,d0cfa24,rebuilt from an empty folder; byte for byte run 024's partition
026-outline,2026-12-25,idg_top,SIGNOFF PASS (recorded),10.2,0,8.5,none short at global route,0,14589,d0cfa24,die 536.11 x 336.96 um at 1.591:1; flat skew over every pin 74.7 ps; hold buffers 6.78%; targets pass
027-release-1.2,2026-12-25,idg_part,SIGNOFF PASS (release),14.1,0,9.8,0,0,4255,72522e2,release 1.2 from a clean clone and an empty folder; equal byte for byte to run 026
027-release-1.2,2026-12-25,idg_top,SIGNOFF PASS (release),10.2,0,8.5,none short at global route,0,14589,72522e2,release 1.2; targets pass (outline 1.591:1); hand-off check and pin check pass
028-setup-margin-trial-a,2026-12-25,idg_top,top_eco,25.6,0,10.2,not applicable (ECO on run 026's routed database),not measured,not recorded,uncommitted on 96664eb (the setting of 9605dd1),ECO setup margin 25 ps in place of 10; the stage's own extraction; design area 115810 um2 against 115845; adopted
028-setup-margin-trial-b,2026-12-25,idg_top,top_eco,25.8,0,10.0,not applicable (ECO on run 026's routed database),not measured,not recorded,uncommitted on 96664eb,trial a with the repair's area price per period raised to 10; no gain over trial a; not adopted
028-partition-vss-trial,2026-12-25,idg_part,sign-off ir grid drc lvs only,not measured,not measured,not measured,not measured,0,not recorded,uncommitted on 6d6fc01,M5 straps extended to the die edge: VSS drop 0.82% (0.96% in run 026) but VDD 0.63% (0.48%); peak in the same top-row place; not adopted
028-release-1.3,2026-12-25,idg_part,SIGNOFF PASS (release),14.1,0,9.8,0,0,4255,6d6fc01,release 1.3 from a clean clone and an empty folder; equal byte for byte to run 026's partition
028-release-1.3,2026-12-25,idg_top,SIGNOFF PASS (release),27.0,0,8.5,none short at global route,0,14554,6d6fc01,routed repair's setup margin 25 ps; flat setup +28.1 ps; flat skew over every pin 75.1 ps; hold buffers 6.79%; targets pass; hand-off check and pin check pass
029-record,2026-12-25,idg_part,SIGNOFF PASS (recorded),14.1,0,9.8,0,0,4255,6d6fc01,record run on run 028's build
029-record,2026-12-25,idg_top,SIGNOFF PASS (recorded),27.0,0,8.5,none short at global route,0,14554,6d6fc01,record run on run 028's build
030-release-1.3-rebuild,2026-12-25,idg_top,top_finish,25.6,0,10.2,none short at global route,0,not recorded,c2dd68e,release 1.3's RTL rebuilt from an empty folder to compare: ECO stage equal to run 028 (+25.63 ps and +10.17 ps)
030-partition,2026-12-26,idg_part,SIGNOFF PASS,14.1,0,9.8,0,0,4255,partition sources of c2dd68e,partition rebuilt from the checkout and signed off again (make signoff-part)
030-a,2026-12-25,idg_top,top_global_route,not reached,not reached,not reached,none short; 2746554 um,not measured,not recorded,uncommitted on 67cd5aa,entry behind judged with a second set of table compares and data a cycle late; slew repair added 131938 buffers; stopped
030-b,2026-12-25,idg_top,top_global_route,not reached,not reached,not reached,none short; 2660792 um,not measured,not recorded,uncommitted on 8cbb9d1,entry behind judged from the head's compares and data a cycle late; slew repair added 218192 buffers; stopped
030-c,2026-12-25,idg_top,top_global_route,not reached,not reached,not reached,309 edges short,not measured,not recorded,uncommitted on 8cbb9d1,b with the ordering unit's registers in a spine region; stopped
030-d,2026-12-26,idg_top,top_global_route,-82.0,-6768,10.2,none short; 2384941 um,not measured,116620,uncommitted on 8cbb9d1,b without the data a cycle late
030-e,2026-12-26,idg_top,top_eco,-64.3 (global route),-605,10.2,none short; 2356430 um,1249 after detailed route,117325,ca82f52,the committed RTL; detailed route did not close; ECO stage bounced between 850 and 2600 violations; stopped
030-f,2026-12-26,idg_top,top_eco,-123.9 (routed),not recorded,8.6,none short; 2367673 um,92 after detailed route,not recorded,ca82f52,global-route adjustment 0.25 on M2-M3 and 0.10 on M4; stopped
030-g,2026-12-26,idg_top,top_eco,-131.8 (routed),-10367,10.1,none short; 2725392 um,0 after detailed route,117832,ca82f52,placement density 0.30; ECO repair stopped short; stopped
030-h,2026-12-26,idg_top,top_detail_route,-67.6 (global route),not recorded,10.4,none short; 2569747 um,1122 after detailed route,117359,ca82f52,placement density 0.33; stopped
030-i,2026-12-26,idg_top,top_global_route,-142.3,not recorded,10.8,none short,not measured,117468,uncommitted on ca82f52,data a cycle late and the ordering unit's registers in the east corridor; stopped
031-base,2026-12-26,idg_top,top_global_route,-64.3,-605,10.2,none short; 2356430 um,not measured,16069,98f30c8,the committed RTL of run 030 again; 23799 hold buffers (12.3% of cell area)
031-r13,2026-12-26,idg_top,top_global_route,-15.6,-17,10.6,none short; 2214975 um,not measured,14502,uncommitted on 98f30c8,release 1.3's top RTL with this flow; equal to run 028
031-v1,2026-12-26,idg_top,top_global_route,-119.2,-10847,10.2,none short,not measured,not recorded,uncommitted on 98f30c8,sweep bank check a cycle ahead and the links' follows flags before the flops
031-v2,2026-12-26,idg_top,top_global_route,-81.8,-3384,10.2,none short,not measured,not recorded,uncommitted on 98f30c8,v1 and the lane's data picked by the arbitration (the RTL of 68f3109)
031-t1,2026-12-26,idg_top,top_global_route,-389.2,not recorded,not recorded,none short,not measured,15681,uncommitted on 98f30c8,v2 with synthesis derate 0.06; slews near 1 ns left
031-t2,2026-12-26,idg_top,top_global_route,not reached,not reached,not reached,1 edge short,not measured,not recorded,uncommitted on 98f30c8,v2 with synthesis wire price 0.5; stopped at the first global route
031-t3,2026-12-26,idg_top,top_detail_route,3.1 (global route),not recorded,not recorded,none short; 2369490 um,1416 after detailed route,15556,uncommitted on 98f30c8,v2 with both synthesis figures; detailed route stopped after 14 rounds
031-s1,2026-12-26,idg_top,top_global_route,-107.5,not recorded,not recorded,none short,not measured,15106,uncommitted on 98f30c8,v2 with scan chains taken gate by gate; a slot flop 125.5 um from its clock driver
031-s2,2026-12-26,idg_top,top_global_route,-142.1,not recorded,not recorded,none short; 2536253 um,not measured,15367,uncommitted on 98f30c8,run 030's RTL with scan chains taken gate by gate
031-v3,2026-12-26,idg_top,top_global_route,-235.9,not recorded,not recorded,none short,not measured,15593,uncommitted on 98f30c8,s1 with the update data taken a cycle after acceptance; slews near 1 ns left
031-u1,2026-12-26,idg_top,top_global_route,-31.3,not recorded,not recorded,none short,not measured,15162,uncommitted on 98f30c8,s1 with both synthesis figures; a slot flop 107.8 um from its clock driver
031-u2,2026-12-26,idg_top,top_global_route,not reached,not reached,not reached,none short,not measured,not recorded,uncommitted on 98f30c8,v3 with both synthesis figures; wire repair added 99635 buffers; stopped
031-r1,2026-12-26,idg_top,top_detail_route,-93.5 (global route),not recorded,not recorded,none short; 2398643 um,844 in round 12,15824,uncommitted on 98f30c8,t3 with spine density 0.38; stopped
031-t4,2026-12-26,idg_top,top_finish,26.1,0,10.1,none short; 2463468 um,0,15703,uncommitted on 98f30c8,t3's placement with the global route's channel-end adjustment; same as the clean build of 5cfa44c
031-partition,2026-12-26,idg_part,SIGNOFF PASS,14.1,0,9.8,0,0,4255,594e46b,the partition of runs 024 to 028 byte for byte; signed off again with the record (make signoff)
031-top,2026-12-26,idg_top,SIGNOFF PASS,16.2,0,8.9,none short at global route,0,15703,594e46b,clean clone into an empty folder; ECO stage +26.16 ps and +10.08 ps; signed off with the record; hand-off load test and pin check pass
