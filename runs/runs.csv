run,label,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,core_area_um2
001,trial-depth-12,4888028,synth,-,-,-,-,-,306627,-
002,trial-depth-16,4888028,synth,-,-,-,-,-,346017,-
003,trial-depth-20,4888028,synth,-,-,-,-,-,385253,-
004,grid-metal5-over-rows,4888028,2_5_pdn failed,-,-,-,-,-,-,1150246
005,kit-cell-views,4888028,3_1_gpl,0.402,0.000,-0.192,0.1000,-,-,1149343
006,first-placement,4888028,3_3_place,0.934,0.000,-0.220,0.0993,-,443198,1150246
007,ci-output-without-delay,2ee2008,3_1_gpl stopped,-,-,-,-,-,-,1150246
008,ci-constraint-names-nothing,2ee2008,synth stopped,-,-,-,-,-,-,-
009,ci-channel-too-narrow,2ee2008,2_2_macros stopped,-,-,-,-,-,-,1150246
010,ci-supply-pin-open,2ee2008,2_5_pdn stopped,-,-,-,-,-,-,1150246
011,synth-goal-default-depth-20,9c73bd7,3_3_place,1.118,0.000,-0.185,0.0993,-,495894,1223107
012,synth-goal-speed-depth-20,9c73bd7,3_3_place,1.331,0.000,-0.174,0.0997,-,495718,1234420
013,first-route,902def4,signoff fail sdc,0.702,0.000,0.039,0,0,536395,1234420
014,first-route-signoff,390e052,signoff pass,0.702,0.000,0.039,0,0,536395,1234420
015,clock-gates-open-in-reset,ba2e202,signoff fail record,0.748,0.000,0.063,0,0,529705,1234420
016,clock-gates-open-in-reset-record,ba2e202,signoff pass,0.748,0.000,0.063,0,0,529705,1234420
017,hand-off-views-extra-drc,dfa22ee,views and drc with extra rules,0.748,0.000,0.063,0,0,529705,1234420
018,hand-off-views-signoff,5a239fa,signoff pass,0.748,0.000,0.063,0,0,529705,1234420
019,clean-checkout-signoff,7fb3e3c,signoff pass,0.748,0.000,0.063,0,0,529705,1234420
020,eco-stage-no-hold-margin,561dc95,eco and signoff slack electrical routing,0.753,0.000,0.067,0,0,-,1234420
021,clock-trees-by-plan,3c2188d,signoff pass (full5 --record),0.870,0.000,0.061,0,0,526481,1234420
022,release-clean-checkout,193f37a,signoff pass,0.870,0.000,0.061,0,0,526481,1234420
023,eco-stage-release-flow,94571d8,eco and layout checks of signoff (25 passed),0.827,0.000,0.058,0,0,525920,1234420
024,eco1-ring-reset,6c302a2,signoff pass (eco1 --record),0.870,0.000,0.061,0,0,526481,1234420
025,release-1.1-clean-checkout,b86a73a,signoff pass (both levels),0.870,0.000,0.061,0,0,526481,1234420
026,clock-trial-m-branch,523b141,signoff clocks slack (trial m and fix),1.107,0.000,0.081,0,0,-,1234420
027,dense-closing-layout,f89a086,signoff pass (dense --record),1.227,0.000,0.089,0,0,522261,1061121
028,release-1.2-clean-checkout,9f90ac8,signoff pass (three levels),1.227,0.000,0.089,0,0,522261,1061121
029,lp-closing-layout,569a671,signoff pass (lp --record),0.913,0.000,0.080,0,0,534310,1061121
030,release-1.3-clean-checkout,f3931b0,signoff pass (four levels),0.913,0.000,0.080,0,0,534310,1061121
031,loop-report-released-levels,78813ce,own loop report (1.0 1.2 1.3 by make; 1.1 by hand),-,-,-,-,-,-,-
032,fast-closing-layout,b036fd4,signoff pass (fast --record),0.354,0.000,0.084,0,0,549640,1061121
033,release-1.4-clean-checkout,fb85fae,signoff pass (five levels),0.354,0.000,0.084,0,0,549640,1061121
034,sp512-closing-layout,15bbd05,signoff pass (sp512 --record),0.360,0.000,0.105,0,0,536139,1173147
035,release-1.5-clean-checkout,a3b42e3,signoff pass (six levels),0.360,0.000,0.105,0,0,536139,1173147
036,fast-b-closing-layout,8d05918,signoff pass (fast_b --record),0.311,0.000,0.061,0,0,546613,1061121
037,release-1.6-clean-checkout,8d05918,signoff pass (seven levels),0.311,0.000,0.061,0,0,546613,1061121
038,tall-closing-layout,e65fc5a,signoff pass (tall --record),0.374,0.000,0.088,0,0,547930,1060858
039,release-1.7-clean-checkout,e65fc5a,signoff pass (eight levels),0.374,0.000,0.088,0,0,547930,1060858
040,compact-closing-layout,ba1272a,signoff pass (compact --record),0.220,0.000,0.064,0,0,547597,1006891
041,release-1.8-clean-checkout,ba1272a,signoff pass (nine levels),0.220,0.000,0.064,0,0,547597,1006891
042,density-baseline-1.8,ba1272a,drc density only (11 rules under their minimum),-,-,-,-,11,547597,1006891
043,fill-plan-f4,c78d645,signoff open (filled --record; TM2.c by the specification),0.220,0.000,0.064,0,1,547597,1006891
044,release-1.9-clean-checkout,c78d645,signoff pass (nine levels) and open (filled; TM2.c by the specification),0.220,0.000,0.064,0,1,547597,1006891
045,clocked-reset-first-layout,-,signoff fail (eco2 --record; design bench/inside, electrical rst_n, drc TM2.c, rebuilt),0.185,0.000,0.064,0,1,560060,1006891
045,clocked-reset-layout,3f83cb4,signoff open-ready (eco2 --record; TM2.c by the specification),0.264,0.000,0.082,0,1,543780,1006891
046,release-2.0-clean-checkout,3f83cb4,signoff pass (nine levels) and open (filled and eco2; TM2.c by the specification),0.264,0.000,0.082,0,1,543780,1006891
047,ring-reset-first-layout,-,signoff fail (eco3 --record; electrical rst_n port buffer, drc TM2.c),0.279,0.000,0.069,0,1,556792,1006891
047,ring-reset-skew-0.10,-,signoff fail (eco3; drc TM2.c, record against the first layout),0.142,0.000,0.075,0,1,557130,1006891
047,ring-reset-layout,1db97c7,signoff open-ready (eco3 --record; TM2.c by the specification),0.244,0.000,0.062,0,1,551710,1006891
048,release-2.1-clean-checkout,1db97c7,signoff pass (nine levels) and open (filled eco2 eco3; TM2.c by the specification),0.244,0.000,0.062,0,1,551710,1006891
049,settled-ring-reset-before-cases,-,signoff fail (eco4 before the new cases; bench design coverage mutants gatesim on a missing run, rebuilt, record, drc TM2.c),0.325,0.000,0.071,0,1,547100,1006891
049,settled-ring-reset-13-runs,-,signoff fail (eco4 --record; design bench/runs 13 of at most 12, drc TM2.c),0.325,0.000,0.071,0,1,547100,1006891
049,settled-ring-reset-layout,20f4e7f,signoff open-ready (eco4 --record; TM2.c by the specification),0.325,0.000,0.071,0,1,547100,1006891
050,release-2.2-clean-checkout,20f4e7f,signoff pass (nine levels) and open (filled eco2 eco3 eco4; TM2.c by the specification),0.325,0.000,0.071,0,1,547100,1006891
