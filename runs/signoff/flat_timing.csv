mode,corner,context,group,setup_ns,hold_ns
func,slow,all,all,0.606,0.337
func,slow,u_bank0,request,5.629,0.760
func,slow,u_bank0,injection,5.875,0.905
func,slow,u_bank0,reset,3.325,2.386
func,slow,u_bank0,response,1.609,1.047
func,slow,u_bank0,scan,1.333,1.735
func,slow,u_bank0,inside,0.606,0.337
func,slow,u_bank1,request,4.077,1.040
func,slow,u_bank1,injection,5.962,0.845
func,slow,u_bank1,reset,3.381,2.286
func,slow,u_bank1,response,2.780,1.322
func,slow,u_bank1,scan,1.732,1.699
func,slow,u_bank1,inside,0.606,0.337
func,slow,u_bank2,request,5.581,0.770
func,slow,u_bank2,injection,5.894,0.882
func,slow,u_bank2,reset,3.012,2.638
func,slow,u_bank2,response,1.721,1.026
func,slow,u_bank2,scan,1.680,1.736
func,slow,u_bank2,inside,0.607,0.337
func,slow,u_bank3,request,3.629,1.149
func,slow,u_bank3,injection,5.944,0.857
func,slow,u_bank3,reset,3.702,2.047
func,slow,u_bank3,response,2.200,1.325
func,slow,u_bank3,scan,1.795,1.603
func,slow,u_bank3,inside,0.607,0.337
func,fast,all,all,3.088,0.074
func,fast,u_bank0,request,7.352,0.256
func,fast,u_bank0,injection,7.484,0.310
func,fast,u_bank0,reset,6.408,0.911
func,fast,u_bank0,response,5.806,0.326
func,fast,u_bank0,scan,3.088,0.576
func,fast,u_bank0,inside,5.290,0.074
func,fast,u_bank1,request,6.782,0.398
func,fast,u_bank1,injection,7.518,0.290
func,fast,u_bank1,reset,6.432,0.872
func,fast,u_bank1,response,6.206,0.445
func,fast,u_bank1,scan,3.191,0.575
func,fast,u_bank1,inside,5.290,0.074
func,fast,u_bank2,request,7.298,0.263
func,fast,u_bank2,injection,7.487,0.308
func,fast,u_bank2,reset,6.289,1.007
func,fast,u_bank2,response,5.837,0.317
func,fast,u_bank2,scan,3.155,0.576
func,fast,u_bank2,inside,5.291,0.074
func,fast,u_bank3,request,6.634,0.405
func,fast,u_bank3,injection,7.505,0.294
func,fast,u_bank3,reset,6.543,0.792
func,fast,u_bank3,response,6.016,0.443
func,fast,u_bank3,scan,3.213,0.568
func,fast,u_bank3,inside,5.291,0.074
shift,slow,all,all,4.058,0.337
shift,slow,u_bank0,request,36.929,0.760
shift,slow,u_bank0,injection,37.175,0.905
shift,slow,u_bank0,reset,34.625,2.386
shift,slow,u_bank0,response,32.909,1.047
shift,slow,u_bank0,scan,17.982,1.735
shift,slow,u_bank0,inside,31.906,0.337
shift,slow,u_bank1,request,35.377,1.040
shift,slow,u_bank1,injection,37.262,0.845
shift,slow,u_bank1,reset,34.682,2.286
shift,slow,u_bank1,response,34.080,1.322
shift,slow,u_bank1,scan,18.035,1.699
shift,slow,u_bank1,inside,31.906,0.337
shift,slow,u_bank2,request,36.881,0.770
shift,slow,u_bank2,injection,37.194,0.882
shift,slow,u_bank2,reset,34.312,2.638
shift,slow,u_bank2,response,33.021,1.026
shift,slow,u_bank2,scan,17.958,1.736
shift,slow,u_bank2,inside,31.907,0.337
shift,slow,u_bank3,request,34.929,1.149
shift,slow,u_bank3,injection,37.244,0.857
shift,slow,u_bank3,reset,35.002,2.048
shift,slow,u_bank3,response,33.500,1.325
shift,slow,u_bank3,scan,18.027,1.603
shift,slow,u_bank3,inside,31.907,0.337
shift,fast,all,all,4.243,0.074
shift,fast,u_bank0,request,38.652,0.256
shift,fast,u_bank0,injection,38.784,0.310
shift,fast,u_bank0,reset,37.708,0.911
shift,fast,u_bank0,response,37.106,0.326
shift,fast,u_bank0,scan,19.029,0.576
shift,fast,u_bank0,inside,36.590,0.074
shift,fast,u_bank1,request,38.082,0.398
shift,fast,u_bank1,injection,38.818,0.290
shift,fast,u_bank1,reset,37.732,0.872
shift,fast,u_bank1,response,37.506,0.445
shift,fast,u_bank1,scan,19.037,0.575
shift,fast,u_bank1,inside,36.590,0.074
shift,fast,u_bank2,request,38.598,0.263
shift,fast,u_bank2,injection,38.787,0.308
shift,fast,u_bank2,reset,37.589,1.007
shift,fast,u_bank2,response,37.137,0.317
shift,fast,u_bank2,scan,18.975,0.576
shift,fast,u_bank2,inside,36.591,0.074
shift,fast,u_bank3,request,37.934,0.405
shift,fast,u_bank3,injection,38.805,0.294
shift,fast,u_bank3,reset,37.843,0.792
shift,fast,u_bank3,response,37.316,0.443
shift,fast,u_bank3,scan,19.032,0.568
shift,fast,u_bank3,inside,36.591,0.074
