run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
01,place,-12.5,-20.8,7.7,0,0,16095,3ac56a0 with the flow before 5a95b37
02,place,-33.7,-428.6,7.7,0,0,16141,3ac56a0 with the flow before 5a95b37
03,place,4.4,0.0,12.0,0,0,16188,3ac56a0 with the flow before 5a95b37
04,place,-0.5,-0.5,8.7,0,0,16178,5a95b37
05,cts,-1.9,-2.7,5.4,0,,16941,d61495e
06,route,2.0,0.0,6.6,0,1088,16998,dbca342 with the flow before d61495e
07,route,-0.9,-1.1,5.5,0,0,16998,d61495e
08,signoff,1.9,0.0,6.3,0,0,16858,d61495e
09,signoff,1.9,0.0,6.3,0,0,16858,d61495e
10,route (IR trial),-1.9,-2.0,5.7,0,0,17025,d61495e with M7 1.088 um (not committed)
11,route,6.4,0.0,6.4,0,0,16773,9f578d8
12,signoff,6.3,0.0,6.5,0,0,16640,9f578d8
13,signoff (release),6.3,0.0,6.5,0,0,16640,d574f13
14,eco1 layout,6.3,0.0,6.4,0,0,16780,3285ee8
15,eco1 signoff,6.3,0.0,6.5,0,0,16647,021575f
16,signoff (release 1.1),6.3,0.0,6.5,0,0,16647,b65eed4
17,rebuild (flow unchanged),2.0,0.0,7.1,0,0,16664,482e2ff
18,recover (release 1.2 build),7.8,0.0,5.1,0,0,16441,e4cb9a0
19,signoff (whole, no record),8.2,0.0,5.2,0,0,16441,051dd1c
20,handoff (release 1.1 at its commit),6.3,0.0,6.5,0,0,16647,f172dc4 built by the rule of 7183665
21,signoff (record),8.2,0.0,5.2,0,0,16441,7183665
22,signoff (release 1.2),8.2,0.0,5.2,0,0,16441,d1823a9
23,signoff (trial at 625 ps; release 1.2's RTL and flow),6.0,0.0,6.1,0,0,16949,2a2c0c7
24,signoff (carry-save lane and port bands),6.7,0.0,6.1,0,0,16965,878715a
25,signoff (record; release 1.3 layout at 625 and 680 ps),6.7,0.0,5.9,0,0,16774,1662c20
26,signoff (release 1.3; both grades),6.7,0.0,5.9,0,0,16774,fc29239
27,signoff (trial with the spare array; logic timing and power at 625 ps),6.7,0.0,2.5,0,0,16848,2f8a547
28,signoff (record; release 1.4 layout at 625 and 680 ps),6.7,0.0,2.5,0,0,16848,43245ce
29,rehearsal (metal-only change on a copy of run 28's layout; both grades),6.7,0.0,2.5,0,0,16848,24d0ecd
30,signoff (release 1.4; both grades),6.7,0.0,2.5,0,0,16848,d7dee24
31,eco2 layout (trial; metal-only change on release 1.4; own timing),-5.2,,2.6,0,0,16848,4e199bd
32,eco2 layout (taps by criticality; own timing and checks; sign-off at 625 ps),2.9,0.0,3.6,0,0,16848,afcd17a
33,eco2 signoff (record; both grades),2.9,0.0,3.6,0,0,16848,2e03135
34,signoff (release 1.5; both grades of releases 1.4 and 1.5),2.9,0.0,3.6,0,0,16848,9408083
35,signoff function (metal-only route on a branch from release 1.5; lock design bench of the 625 ps ECO configuration),,,,,,,9408083 with the locked cases
36,layout (release 1.6 RTL on release 1.4's flow; own timing),7.6,0.0,6.0,0,0,16956,a62a490
37,layout (port windows and copy drivers; placed trial then routed; own timing),7.1,0.0,5.4,0,0,16875,15e7fe2
38,signoff (record; release 1.6; both grades and every own check),7.0,0.0,5.4,0,0,16875,ad7681a
39,rehearsal (metal-only change on a copy of run 37's layout; nets by query; both grades),7.0,0.0,5.4,0,0,16875,cd8bc11
40,signoff (release 1.6; both grades; clean clone),7.0,0.0,5.4,0,0,16875,1896a23
41,pair (flat pair with joint inputs on; releases 1.4 1.5 1.6; SS 625 ps; trace),-6.0,,,,,,9408083 layout
42,cts (clock skew of releases 1.5 and 1.6 by sink group; trace),7.1,0.0,5.4,0,0,16875,1896a23 layout
43,scan test (test protocol traced and simulated on the routed netlist; 12 loads; faults),7.0,0.0,5.4,0,0,16875,b86336f
44,proof (lane product lemma by 2^30 sweep and SAT; split with covers; faults),,,,,,,06affb8
45,proof (PRU against release 1.2 stage by stage; control by induction; K swept; faults),,,,,,,1d8d356
46,signoff (release 1.6.1; both grades; clean clone),7.0,0.0,5.4,0,0,16875,1d8d356
47,signoff (first release 1.7 layout; record at both grades; rehearsal),7.5,0.0,5.6,0,0,16984,5cd5451
48,signoff (release 1.7 first release run; both grades; clean clone; own equivalence undecided),7.5,0.0,5.6,0,0,16984,1a15af9
49,signoff (release 1.7 layout with the buffer index in range; record at both grades),7.1,0.0,5.9,0,0,16980,43f45dd
50,signoff (release 1.7; both grades; clean clone),7.1,0.0,5.9,0,0,16980,96de2c3
