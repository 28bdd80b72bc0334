mode,corner,context,group,setup_ns,hold_ns
func,slow,all,all,0.252,0.337
func,slow,u_bank0,request,5.785,0.751
func,slow,u_bank0,injection,5.947,0.865
func,slow,u_bank0,reset,1.116,4.180
func,slow,u_bank0,response,1.537,0.968
func,slow,u_bank0,scan,1.619,1.736
func,slow,u_bank0,inside,0.606,0.337
func,slow,u_bank1,request,4.088,1.064
func,slow,u_bank1,injection,5.493,0.927
func,slow,u_bank1,reset,4.818,1.231
func,slow,u_bank1,response,1.866,1.513
func,slow,u_bank1,scan,1.540,1.591
func,slow,u_bank1,inside,0.606,0.337
func,slow,u_bank2,request,5.440,0.730
func,slow,u_bank2,injection,5.948,0.891
func,slow,u_bank2,reset,1.116,4.180
func,slow,u_bank2,response,1.178,0.981
func,slow,u_bank2,scan,1.597,1.735
func,slow,u_bank2,inside,0.606,0.337
func,slow,u_bank3,request,3.823,0.956
func,slow,u_bank3,injection,5.949,0.909
func,slow,u_bank3,reset,4.820,1.230
func,slow,u_bank3,response,1.239,1.507
func,slow,u_bank3,scan,1.754,1.542
func,slow,u_bank3,inside,0.607,0.337
func,fast,all,all,2.977,0.070
func,fast,u_bank0,request,7.384,0.275
func,fast,u_bank0,injection,7.515,0.309
func,fast,u_bank0,reset,5.574,1.602
func,fast,u_bank0,response,5.833,0.265
func,fast,u_bank0,scan,3.127,0.576
func,fast,u_bank0,inside,5.290,0.074
func,fast,u_bank1,request,6.799,0.418
func,fast,u_bank1,injection,7.323,0.328
func,fast,u_bank1,reset,6.974,0.492
func,fast,u_bank1,response,5.980,0.476
func,fast,u_bank1,scan,3.145,0.562
func,fast,u_bank1,inside,5.290,0.074
func,fast,u_bank2,request,7.216,0.264
func,fast,u_bank2,injection,7.516,0.318
func,fast,u_bank2,reset,5.573,1.603
func,fast,u_bank2,response,5.708,0.276
func,fast,u_bank2,scan,3.094,0.576
func,fast,u_bank2,inside,5.290,0.074
func,fast,u_bank3,request,6.725,0.381
func,fast,u_bank3,injection,7.463,0.330
func,fast,u_bank3,reset,6.975,0.491
func,fast,u_bank3,response,5.709,0.469
func,fast,u_bank3,scan,3.221,0.532
func,fast,u_bank3,inside,5.290,0.074
shift,slow,all,all,3.987,0.337
shift,slow,u_bank0,request,37.085,0.751
shift,slow,u_bank0,injection,37.247,0.865
shift,slow,u_bank0,reset,32.416,4.180
shift,slow,u_bank0,response,32.837,0.968
shift,slow,u_bank0,scan,18.025,1.736
shift,slow,u_bank0,inside,31.906,0.337
shift,slow,u_bank1,request,35.388,1.064
shift,slow,u_bank1,injection,36.794,0.927
shift,slow,u_bank1,reset,36.118,1.231
shift,slow,u_bank1,response,33.166,1.513
shift,slow,u_bank1,scan,17.675,1.591
shift,slow,u_bank1,inside,31.907,0.337
shift,slow,u_bank2,request,36.740,0.730
shift,slow,u_bank2,injection,37.248,0.891
shift,slow,u_bank2,reset,32.416,4.180
shift,slow,u_bank2,response,32.478,0.980
shift,slow,u_bank2,scan,17.927,1.735
shift,slow,u_bank2,inside,31.906,0.337
shift,slow,u_bank3,request,35.123,0.956
shift,slow,u_bank3,injection,37.249,0.909
shift,slow,u_bank3,reset,36.120,1.230
shift,slow,u_bank3,response,32.539,1.507
shift,slow,u_bank3,scan,18.030,1.542
shift,slow,u_bank3,inside,31.907,0.337
shift,fast,all,all,4.220,0.070
shift,fast,u_bank0,request,38.684,0.275
shift,fast,u_bank0,injection,38.815,0.309
shift,fast,u_bank0,reset,36.874,1.602
shift,fast,u_bank0,response,37.133,0.265
shift,fast,u_bank0,scan,18.987,0.576
shift,fast,u_bank0,inside,36.590,0.074
shift,fast,u_bank1,request,38.099,0.418
shift,fast,u_bank1,injection,38.623,0.328
shift,fast,u_bank1,reset,38.274,0.492
shift,fast,u_bank1,response,37.280,0.476
shift,fast,u_bank1,scan,18.905,0.562
shift,fast,u_bank1,inside,36.590,0.074
shift,fast,u_bank2,request,38.516,0.264
shift,fast,u_bank2,injection,38.816,0.318
shift,fast,u_bank2,reset,36.873,1.603
shift,fast,u_bank2,response,37.008,0.276
shift,fast,u_bank2,scan,18.970,0.576
shift,fast,u_bank2,inside,36.590,0.074
shift,fast,u_bank3,request,38.025,0.381
shift,fast,u_bank3,injection,38.763,0.330
shift,fast,u_bank3,reset,38.275,0.491
shift,fast,u_bank3,response,37.009,0.469
shift,fast,u_bank3,scan,19.001,0.532
shift,fast,u_bank3,inside,36.590,0.074
