# Flat timing of lsm_top with its four partitions, written by scripts/flat_timing.py in make signoff on commit 07522f3
mode,corner,context,group,setup_ns,hold_ns
func,slow,all,all,1.004,0.383
func,slow,u_bank0,request,6.042,0.683
func,slow,u_bank0,injection,5.976,0.828
func,slow,u_bank0,reset,1.721,4.098
func,slow,u_bank0,response,2.016,1.098
func,slow,u_bank0,scan,1.439,1.466
func,slow,u_bank0,inside,1.312,0.383
func,slow,u_bank1,request,4.471,1.019
func,slow,u_bank1,injection,6.342,0.767
func,slow,u_bank1,reset,4.567,1.814
func,slow,u_bank1,response,2.447,2.107
func,slow,u_bank1,scan,1.946,1.219
func,slow,u_bank1,inside,1.312,0.383
func,slow,u_bank2,request,6.162,0.724
func,slow,u_bank2,injection,6.286,0.824
func,slow,u_bank2,reset,1.707,4.111
func,slow,u_bank2,response,2.042,1.281
func,slow,u_bank2,scan,1.511,1.467
func,slow,u_bank2,inside,1.312,0.383
func,slow,u_bank3,request,4.678,0.978
func,slow,u_bank3,injection,6.261,0.770
func,slow,u_bank3,reset,4.569,1.812
func,slow,u_bank3,response,2.426,2.011
func,slow,u_bank3,scan,1.727,1.202
func,slow,u_bank3,inside,1.312,0.383
func,fast,all,all,3.038,0.128
func,fast,u_bank0,request,7.527,0.238
func,fast,u_bank0,injection,7.544,0.290
func,fast,u_bank0,reset,5.924,1.505
func,fast,u_bank0,response,6.036,0.389
func,fast,u_bank0,scan,3.038,0.524
func,fast,u_bank0,inside,5.694,0.128
func,fast,u_bank1,request,7.046,0.353
func,fast,u_bank1,injection,7.652,0.285
func,fast,u_bank1,reset,6.944,0.689
func,fast,u_bank1,response,6.210,0.763
func,fast,u_bank1,scan,3.239,0.428
func,fast,u_bank1,inside,5.694,0.128
func,fast,u_bank2,request,7.573,0.245
func,fast,u_bank2,injection,7.645,0.292
func,fast,u_bank2,reset,5.912,1.517
func,fast,u_bank2,response,6.090,0.436
func,fast,u_bank2,scan,3.064,0.524
func,fast,u_bank2,inside,5.694,0.128
func,fast,u_bank3,request,7.117,0.343
func,fast,u_bank3,injection,7.636,0.286
func,fast,u_bank3,reset,6.946,0.686
func,fast,u_bank3,response,6.175,0.699
func,fast,u_bank3,scan,3.175,0.423
func,fast,u_bank3,inside,5.694,0.128
shift,slow,all,all,4.235,0.383
shift,slow,u_bank0,request,37.342,0.683
shift,slow,u_bank0,injection,37.276,0.829
shift,slow,u_bank0,reset,33.021,4.098
shift,slow,u_bank0,response,33.316,1.098
shift,slow,u_bank0,scan,17.926,1.466
shift,slow,u_bank0,inside,32.612,0.383
shift,slow,u_bank1,request,35.771,1.019
shift,slow,u_bank1,injection,37.642,0.767
shift,slow,u_bank1,reset,35.867,1.815
shift,slow,u_bank1,response,33.747,2.108
shift,slow,u_bank1,scan,17.643,1.219
shift,slow,u_bank1,inside,32.612,0.383
shift,slow,u_bank2,request,37.462,0.724
shift,slow,u_bank2,injection,37.586,0.824
shift,slow,u_bank2,reset,33.007,4.111
shift,slow,u_bank2,response,33.342,1.281
shift,slow,u_bank2,scan,18.088,1.467
shift,slow,u_bank2,inside,32.612,0.383
shift,slow,u_bank3,request,35.978,0.978
shift,slow,u_bank3,injection,37.561,0.770
shift,slow,u_bank3,reset,35.869,1.812
shift,slow,u_bank3,response,33.726,2.011
shift,slow,u_bank3,scan,17.960,1.202
shift,slow,u_bank3,inside,32.612,0.383
shift,fast,all,all,4.302,0.128
shift,fast,u_bank0,request,38.827,0.238
shift,fast,u_bank0,injection,38.844,0.290
shift,fast,u_bank0,reset,37.224,1.505
shift,fast,u_bank0,response,37.336,0.389
shift,fast,u_bank0,scan,19.054,0.523
shift,fast,u_bank0,inside,36.994,0.128
shift,fast,u_bank1,request,38.346,0.353
shift,fast,u_bank1,injection,38.952,0.285
shift,fast,u_bank1,reset,38.244,0.689
shift,fast,u_bank1,response,37.510,0.763
shift,fast,u_bank1,scan,18.917,0.428
shift,fast,u_bank1,inside,36.994,0.128
shift,fast,u_bank2,request,38.873,0.245
shift,fast,u_bank2,injection,38.945,0.291
shift,fast,u_bank2,reset,37.212,1.517
shift,fast,u_bank2,response,37.390,0.436
shift,fast,u_bank2,scan,19.109,0.523
shift,fast,u_bank2,inside,36.994,0.128
shift,fast,u_bank3,request,38.417,0.343
shift,fast,u_bank3,injection,38.936,0.286
shift,fast,u_bank3,reset,38.246,0.686
shift,fast,u_bank3,response,37.475,0.699
shift,fast,u_bank3,scan,19.062,0.423
shift,fast,u_bank3,inside,36.994,0.128
