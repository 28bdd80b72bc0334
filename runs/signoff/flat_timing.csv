mode,corner,context,group,setup_ns,hold_ns
func,slow,all,all,0.252,0.370
func,slow,u_bank0,request,5.617,0.820
func,slow,u_bank0,injection,5.965,0.869
func,slow,u_bank0,reset,2.857,2.973
func,slow,u_bank0,response,1.997,1.162
func,slow,u_bank0,scan,1.522,1.553
func,slow,u_bank0,inside,0.252,0.398
func,slow,u_bank1,request,3.794,1.316
func,slow,u_bank1,injection,5.956,0.918
func,slow,u_bank1,reset,2.946,2.653
func,slow,u_bank1,response,2.197,1.795
func,slow,u_bank1,scan,1.622,1.460
func,slow,u_bank1,inside,0.253,0.398
func,slow,u_bank2,request,5.752,0.814
func,slow,u_bank2,injection,5.950,0.856
func,slow,u_bank2,reset,3.023,2.816
func,slow,u_bank2,response,1.717,1.054
func,slow,u_bank2,scan,1.485,1.553
func,slow,u_bank2,inside,0.252,0.398
func,slow,u_bank3,request,3.813,1.243
func,slow,u_bank3,injection,5.720,0.823
func,slow,u_bank3,reset,3.792,1.996
func,slow,u_bank3,response,2.152,1.860
func,slow,u_bank3,scan,1.844,1.507
func,slow,u_bank3,inside,0.253,0.398
func,fast,all,all,3.053,0.107
func,fast,u_bank0,request,7.382,0.313
func,fast,u_bank0,injection,7.512,0.330
func,fast,u_bank0,reset,6.342,1.101
func,fast,u_bank0,response,6.013,0.375
func,fast,u_bank0,scan,3.053,0.552
func,fast,u_bank0,inside,5.353,0.130
func,fast,u_bank1,request,6.765,0.533
func,fast,u_bank1,injection,7.532,0.326
func,fast,u_bank1,reset,6.390,0.983
func,fast,u_bank1,response,6.198,0.586
func,fast,u_bank1,scan,3.136,0.510
func,fast,u_bank1,inside,5.354,0.130
func,fast,u_bank2,request,7.401,0.312
func,fast,u_bank2,injection,7.499,0.334
func,fast,u_bank2,reset,6.405,1.040
func,fast,u_bank2,response,5.916,0.337
func,fast,u_bank2,scan,3.053,0.552
func,fast,u_bank2,inside,5.353,0.130
func,fast,u_bank3,request,6.756,0.506
func,fast,u_bank3,injection,7.451,0.297
func,fast,u_bank3,reset,6.665,0.771
func,fast,u_bank3,response,6.103,0.614
func,fast,u_bank3,scan,3.208,0.526
func,fast,u_bank3,inside,5.354,0.130
shift,slow,all,all,4.234,0.370
shift,slow,u_bank0,request,36.917,0.820
shift,slow,u_bank0,injection,37.266,0.868
shift,slow,u_bank0,reset,34.157,2.973
shift,slow,u_bank0,response,33.297,1.162
shift,slow,u_bank0,scan,17.435,1.553
shift,slow,u_bank0,inside,31.552,0.398
shift,slow,u_bank1,request,35.094,1.316
shift,slow,u_bank1,injection,37.256,0.918
shift,slow,u_bank1,reset,34.246,2.653
shift,slow,u_bank1,response,33.497,1.795
shift,slow,u_bank1,scan,17.555,1.460
shift,slow,u_bank1,inside,31.553,0.398
shift,slow,u_bank2,request,37.052,0.814
shift,slow,u_bank2,injection,37.250,0.856
shift,slow,u_bank2,reset,34.323,2.816
shift,slow,u_bank2,response,33.017,1.054
shift,slow,u_bank2,scan,17.315,1.553
shift,slow,u_bank2,inside,31.551,0.398
shift,slow,u_bank3,request,35.113,1.243
shift,slow,u_bank3,injection,37.020,0.823
shift,slow,u_bank3,reset,35.092,1.995
shift,slow,u_bank3,response,33.452,1.860
shift,slow,u_bank3,scan,17.540,1.508
shift,slow,u_bank3,inside,31.553,0.398
shift,fast,all,all,4.302,0.107
shift,fast,u_bank0,request,38.682,0.313
shift,fast,u_bank0,injection,38.812,0.330
shift,fast,u_bank0,reset,37.642,1.101
shift,fast,u_bank0,response,37.313,0.375
shift,fast,u_bank0,scan,18.831,0.552
shift,fast,u_bank0,inside,36.653,0.130
shift,fast,u_bank1,request,38.065,0.533
shift,fast,u_bank1,injection,38.831,0.326
shift,fast,u_bank1,reset,37.690,0.983
shift,fast,u_bank1,response,37.498,0.586
shift,fast,u_bank1,scan,18.836,0.510
shift,fast,u_bank1,inside,36.654,0.130
shift,fast,u_bank2,request,38.701,0.312
shift,fast,u_bank2,injection,38.799,0.334
shift,fast,u_bank2,reset,37.705,1.040
shift,fast,u_bank2,response,37.216,0.337
shift,fast,u_bank2,scan,18.794,0.552
shift,fast,u_bank2,inside,36.653,0.130
shift,fast,u_bank3,request,38.056,0.506
shift,fast,u_bank3,injection,38.751,0.297
shift,fast,u_bank3,reset,37.965,0.771
shift,fast,u_bank3,response,37.403,0.614
shift,fast,u_bank3,scan,18.858,0.526
shift,fast,u_bank3,inside,36.654,0.130
