mode,corner,context,group,setup_ns,hold_ns
func,slow,all,all,0.455,0.335
func,slow,u_bank0,request,5.077,0.836
func,slow,u_bank0,injection,6.067,0.955
func,slow,u_bank0,reset,1.743,3.654
func,slow,u_bank0,response,1.693,0.950
func,slow,u_bank0,scan,1.494,1.373
func,slow,u_bank0,inside,0.456,0.335
func,slow,u_bank1,request,3.407,1.381
func,slow,u_bank1,injection,6.130,0.899
func,slow,u_bank1,reset,4.339,1.513
func,slow,u_bank1,response,2.237,1.338
func,slow,u_bank1,scan,1.611,1.372
func,slow,u_bank1,inside,0.457,0.335
func,slow,u_bank2,request,5.467,0.815
func,slow,u_bank2,injection,6.122,0.908
func,slow,u_bank2,reset,1.754,3.641
func,slow,u_bank2,response,1.587,0.979
func,slow,u_bank2,scan,1.618,1.372
func,slow,u_bank2,inside,0.455,0.335
func,slow,u_bank3,request,4.287,1.183
func,slow,u_bank3,injection,6.103,0.923
func,slow,u_bank3,reset,4.339,1.513
func,slow,u_bank3,response,1.925,1.528
func,slow,u_bank3,scan,1.696,1.372
func,slow,u_bank3,inside,0.457,0.335
func,fast,all,all,3.026,0.018
func,fast,u_bank0,request,7.163,0.318
func,fast,u_bank0,injection,7.508,0.368
func,fast,u_bank0,reset,5.878,1.323
func,fast,u_bank0,response,5.916,0.270
func,fast,u_bank0,scan,3.053,0.506
func,fast,u_bank0,inside,5.352,0.095
func,fast,u_bank1,request,6.625,0.489
func,fast,u_bank1,injection,7.524,0.355
func,fast,u_bank1,reset,6.832,0.552
func,fast,u_bank1,response,6.086,0.418
func,fast,u_bank1,scan,3.116,0.505
func,fast,u_bank1,inside,5.352,0.095
func,fast,u_bank2,request,7.296,0.296
func,fast,u_bank2,injection,7.533,0.346
func,fast,u_bank2,reset,5.889,1.311
func,fast,u_bank2,response,5.843,0.284
func,fast,u_bank2,scan,3.060,0.505
func,fast,u_bank2,inside,5.350,0.095
func,fast,u_bank3,request,6.896,0.433
func,fast,u_bank3,injection,7.514,0.362
func,fast,u_bank3,reset,6.831,0.552
func,fast,u_bank3,response,6.009,0.453
func,fast,u_bank3,scan,3.149,0.505
func,fast,u_bank3,inside,5.352,0.095
shift,slow,all,all,4.048,0.335
shift,slow,u_bank0,request,36.377,0.836
shift,slow,u_bank0,injection,37.367,0.955
shift,slow,u_bank0,reset,33.043,3.654
shift,slow,u_bank0,response,32.994,0.950
shift,slow,u_bank0,scan,17.436,1.373
shift,slow,u_bank0,inside,31.756,0.335
shift,slow,u_bank1,request,34.707,1.381
shift,slow,u_bank1,injection,37.430,0.899
shift,slow,u_bank1,reset,35.639,1.513
shift,slow,u_bank1,response,33.537,1.338
shift,slow,u_bank1,scan,17.524,1.372
shift,slow,u_bank1,inside,31.757,0.335
shift,slow,u_bank2,request,36.767,0.815
shift,slow,u_bank2,injection,37.422,0.908
shift,slow,u_bank2,reset,33.054,3.641
shift,slow,u_bank2,response,32.887,0.979
shift,slow,u_bank2,scan,17.594,1.372
shift,slow,u_bank2,inside,31.755,0.335
shift,slow,u_bank3,request,35.587,1.183
shift,slow,u_bank3,injection,37.403,0.923
shift,slow,u_bank3,reset,35.639,1.513
shift,slow,u_bank3,response,33.225,1.528
shift,slow,u_bank3,scan,17.571,1.372
shift,slow,u_bank3,inside,31.757,0.335
shift,fast,all,all,4.240,0.018
shift,fast,u_bank0,request,38.463,0.318
shift,fast,u_bank0,injection,38.808,0.368
shift,fast,u_bank0,reset,37.178,1.323
shift,fast,u_bank0,response,37.216,0.270
shift,fast,u_bank0,scan,18.825,0.506
shift,fast,u_bank0,inside,36.652,0.095
shift,fast,u_bank1,request,37.925,0.489
shift,fast,u_bank1,injection,38.824,0.355
shift,fast,u_bank1,reset,38.132,0.552
shift,fast,u_bank1,response,37.386,0.418
shift,fast,u_bank1,scan,18.776,0.505
shift,fast,u_bank1,inside,36.652,0.095
shift,fast,u_bank2,request,38.596,0.296
shift,fast,u_bank2,injection,38.833,0.346
shift,fast,u_bank2,reset,37.189,1.311
shift,fast,u_bank2,response,37.143,0.284
shift,fast,u_bank2,scan,18.845,0.505
shift,fast,u_bank2,inside,36.650,0.095
shift,fast,u_bank3,request,38.196,0.433
shift,fast,u_bank3,injection,38.814,0.362
shift,fast,u_bank3,reset,38.131,0.552
shift,fast,u_bank3,response,37.309,0.453
shift,fast,u_bank3,scan,18.839,0.505
shift,fast,u_bank3,inside,36.652,0.095
