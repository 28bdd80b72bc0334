mode,corner,context,group,setup_ns,hold_ns
func,slow,all,all,0.606,0.311
func,slow,u_bank0,request,5.682,0.837
func,slow,u_bank0,injection,5.656,1.058
func,slow,u_bank0,reset,1.028,4.278
func,slow,u_bank0,response,1.470,1.057
func,slow,u_bank0,scan,1.257,1.736
func,slow,u_bank0,inside,0.606,0.337
func,slow,u_bank1,request,3.680,1.101
func,slow,u_bank1,injection,5.962,0.916
func,slow,u_bank1,reset,4.139,1.766
func,slow,u_bank1,response,2.096,1.305
func,slow,u_bank1,scan,1.416,1.734
func,slow,u_bank1,inside,0.607,0.337
func,slow,u_bank2,request,5.842,0.839
func,slow,u_bank2,injection,5.861,1.004
func,slow,u_bank2,reset,1.029,4.275
func,slow,u_bank2,response,1.692,1.064
func,slow,u_bank2,scan,1.691,1.736
func,slow,u_bank2,inside,0.606,0.337
func,slow,u_bank3,request,4.255,1.167
func,slow,u_bank3,injection,5.955,0.942
func,slow,u_bank3,reset,4.425,1.538
func,slow,u_bank3,response,1.929,1.468
func,slow,u_bank3,scan,1.767,1.735
func,slow,u_bank3,inside,0.606,0.337
func,fast,all,all,2.954,0.031
func,fast,u_bank0,request,7.313,0.305
func,fast,u_bank0,injection,7.385,0.394
func,fast,u_bank0,reset,5.523,1.661
func,fast,u_bank0,response,5.799,0.310
func,fast,u_bank0,scan,2.954,0.576
func,fast,u_bank0,inside,5.290,0.074
func,fast,u_bank1,request,6.647,0.434
func,fast,u_bank1,injection,7.510,0.334
func,fast,u_bank1,reset,6.710,0.702
func,fast,u_bank1,response,5.991,0.401
func,fast,u_bank1,scan,3.108,0.575
func,fast,u_bank1,inside,5.290,0.074
func,fast,u_bank2,request,7.379,0.323
func,fast,u_bank2,injection,7.462,0.369
func,fast,u_bank2,reset,5.524,1.658
func,fast,u_bank2,response,5.906,0.323
func,fast,u_bank2,scan,3.111,0.576
func,fast,u_bank2,inside,5.289,0.074
func,fast,u_bank3,request,6.851,0.473
func,fast,u_bank3,injection,7.509,0.330
func,fast,u_bank3,reset,6.817,0.618
func,fast,u_bank3,response,5.916,0.499
func,fast,u_bank3,scan,3.213,0.576
func,fast,u_bank3,inside,5.290,0.074
shift,slow,all,all,4.230,0.311
shift,slow,u_bank0,request,36.982,0.837
shift,slow,u_bank0,injection,36.956,1.058
shift,slow,u_bank0,reset,32.328,4.278
shift,slow,u_bank0,response,32.770,1.057
shift,slow,u_bank0,scan,17.921,1.736
shift,slow,u_bank0,inside,31.907,0.337
shift,slow,u_bank1,request,34.980,1.101
shift,slow,u_bank1,injection,37.262,0.916
shift,slow,u_bank1,reset,35.439,1.766
shift,slow,u_bank1,response,33.396,1.305
shift,slow,u_bank1,scan,18.008,1.734
shift,slow,u_bank1,inside,31.907,0.337
shift,slow,u_bank2,request,37.142,0.839
shift,slow,u_bank2,injection,37.161,1.004
shift,slow,u_bank2,reset,32.329,4.275
shift,slow,u_bank2,response,32.992,1.064
shift,slow,u_bank2,scan,17.898,1.736
shift,slow,u_bank2,inside,31.906,0.337
shift,slow,u_bank3,request,35.555,1.167
shift,slow,u_bank3,injection,37.255,0.942
shift,slow,u_bank3,reset,35.725,1.538
shift,slow,u_bank3,response,33.229,1.468
shift,slow,u_bank3,scan,18.028,1.735
shift,slow,u_bank3,inside,31.906,0.337
shift,fast,all,all,4.300,0.031
shift,fast,u_bank0,request,38.613,0.305
shift,fast,u_bank0,injection,38.685,0.394
shift,fast,u_bank0,reset,36.823,1.661
shift,fast,u_bank0,response,37.099,0.310
shift,fast,u_bank0,scan,18.977,0.576
shift,fast,u_bank0,inside,36.590,0.074
shift,fast,u_bank1,request,37.947,0.434
shift,fast,u_bank1,injection,38.810,0.334
shift,fast,u_bank1,reset,38.010,0.702
shift,fast,u_bank1,response,37.291,0.401
shift,fast,u_bank1,scan,18.987,0.575
shift,fast,u_bank1,inside,36.590,0.074
shift,fast,u_bank2,request,38.679,0.323
shift,fast,u_bank2,injection,38.762,0.369
shift,fast,u_bank2,reset,36.824,1.658
shift,fast,u_bank2,response,37.206,0.323
shift,fast,u_bank2,scan,18.962,0.576
shift,fast,u_bank2,inside,36.589,0.074
shift,fast,u_bank3,request,38.151,0.473
shift,fast,u_bank3,injection,38.809,0.330
shift,fast,u_bank3,reset,38.117,0.618
shift,fast,u_bank3,response,37.216,0.499
shift,fast,u_bank3,scan,18.980,0.576
shift,fast,u_bank3,inside,36.590,0.074
