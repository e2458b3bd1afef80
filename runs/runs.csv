run,record,level,rtl_commit,stage_reached,wns_ps,tns_ps,hold_ps,overflow,router_drc,std_cell_area_um2,synth_cells,instances
1,001-first-synthesis,trn_partition,1bd0374,synthesis,,,,,,25029,184069,
1,001-first-synthesis,trn_top,884d95c,synthesis,,,,,,3568,20308,
2,002-first-placement,trn_partition,1bd0374,detailed placement,-110.7,-352609,20.3,,,28833,184069,208828
2,002-first-placement,trn_top,884d95c,detailed placement,27.3,0,20.6,,,5509,20308,49906
3,003-placement-after-reset-register,trn_partition,bd6590c,detailed placement,-133.1,-421018,22.2,,,,164197,
3,003-placement-after-reset-register,trn_partition,28b7a47,detailed placement,-6.6,-26.0,20.0,,,,166922,
3,003-placement-after-reset-register,trn_partition,ea9a72b,detailed placement,7.3,0,20.6,,,,167263,
3,003-placement-after-reset-register,trn_top,180e0ce,detailed placement,37.0,0,17.7,,,,21029,
4,004-top-link-registers,trn_top,180e0ce,detailed placement with link registers held,-612.5,,,,,,21029,
5,005-partition-clock-tree-and-route,trn_partition,50a854e,routed and streamed; sign-off slack,31.9,0,9.1,0,0,35247,,194415
6,006-top-link-relays,trn_top,d94dda2,routed,11.4,0,,0,0,,,
6,006-top-link-relays,trn_top,310e97b,routed,4.4,0,,0,0,,,
7,007-top-clock-tree-and-route,trn_top,310e97b,routed and streamed,6.7,0,10.1,0,0,,,
8,008-routed-levels-slack-and-electrical,trn_partition,80d85bb,routed; sign-off slack and electrical,27.9,0,9.5,0,0,32392,146829,172125
8,008-routed-levels-slack-and-electrical,trn_top,310e97b,routed; sign-off slack and electrical,35.4,0,10.2,0,0,,,
9,009-release-candidate-flow,trn_partition,f6c71c5,routed and streamed,16.1,0,10.4,0,0,,136680,
9,009-release-candidate-flow,trn_top,310e97b,routed and streamed,10.8,0,9.9,0,0,,27555,
10,010-queue-clock-gates-withdrawn,trn_partition,a55dcf0,routed (withdrawn),6.5,0,10.4,0,0,,134998,
10,010-queue-clock-gates-withdrawn,trn_top,310e97b,routed (withdrawn),5.7,0,7.9,0,0,,27619,
11,011-partition-area,trn_partition,c11c265,synthesis,,,,,,26943,133489,
12,012-first-whole-signoff,trn_partition,f6c71c5,whole sign-off (IR drop open),30.3,0,10.2,0,0,24636,136670,157036
12,012-first-whole-signoff,trn_top,4910bcf,whole sign-off (IR drop failed; drc and audit unfinished),39.8,0,9.8,0,0,,27898,
13,013-top-power-mesh,trn_top,4910bcf,whole sign-off (IR drop and levels open),20.2,0,8.3,0,0,8286,27890,
14,014-partition-grid-and-tree,trn_partition,f6c71c5,whole sign-off (PASS),30.1,0,10.0,3,0,24509,136670,155891
14,014-partition-grid-and-tree,trn_top,4910bcf,partial sign-off on the new partition,28.2,0,10.1,2,0,,27890,57403
15,015-shared-spare,trn_partition,4414c5f,route (partial sign-off),26.1,0,9.6,0,0,24930,137845,159976
15,015-shared-spare,trn_top,4414c5f,route (partial sign-off),59.5,0,10.0,1,0,8853,27933,63951
16,016-eco-trial,trn_partition,9010358,ECO (partial sign-off),16.1,0,9.3,,0,,,
16,016-eco-trial,trn_top,9010358,ECO (partial sign-off),15.5,0,10.2,,0,,,
17,017-whole-signoff,trn_partition,4414c5f,whole sign-off PASS,26.1,0,9.6,0,0,24930,137835,159966
17,017-whole-signoff,trn_top,4414c5f,whole sign-off FAIL (audit time-out; ir open),59.5,0,10.0,1,0,8853,27925,63951
18,018-eco-release-candidate,trn_partition,4414c5f,ECO (whole sign-off PASS),11.5,0,9.4,,0,,,166500
18,018-eco-release-candidate,trn_top,4414c5f,ECO (partial sign-off),55.6,0,10.1,,0,,,64256
19,019-signoff-alone,trn_partition,4414c5f,whole sign-off PASS,26.1,0,9.6,0,0,24930,137835,159966
19,019-signoff-alone,trn_top,4414c5f,whole sign-off OPEN (ir tool row only),59.5,0,10.0,1,0,8853,27925,63951
20,020-release-run,trn_partition,4414c5f,whole sign-off PASS (release run),26.1,0,9.6,0,0,24930,137835,159966
20,020-release-run,trn_top,4414c5f,ECO (whole sign-off OPEN: ir tool row only),55.6,0,10.1,,0,,,64256
20,020-release-run,trn_top,4414c5f,whole sign-off OPEN (ir tool row only; release run),59.5,0,10.0,1,0,8853,27925,63951
20,020-release-run,trn_partition,4414c5f,ECO (whole sign-off PASS; release run),11.5,0,9.4,,0,,,166500
21,021-load-code-and-clock-estimate,trn_partition,7184da0,whole sign-off OPEN (size row only),27.2,0,9.6,,0,24953.6,138884,160482
21,021-load-code-and-clock-estimate,trn_top,7184da0,whole sign-off OPEN (ir tool row; levels from the partition's size row),22.8,0,10.0,,0,8736.9,28407,61573
21,021-load-code-and-clock-estimate,trn_partition,7184da0,ECO (sign-off slack and electrical only),11.8,0,9.5,,,,,166862
21,021-load-code-and-clock-estimate,trn_top,7184da0,ECO (sign-off slack and electrical only),17.7,0,10.1,,,,,61907
22,022-eco-levels-whole-runs,trn_partition,7184da0,ECO (whole sign-off OPEN: size row only),11.8,0,9.5,,0,25745.3,138884,166862
22,022-eco-levels-whole-runs,trn_top,7184da0,ECO (whole sign-off OPEN: ir tool row; levels from the partition's size row),17.7,0,10.1,,0,8778.4,28407,61907
