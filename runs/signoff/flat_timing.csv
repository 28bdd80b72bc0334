mode,corner,context,group,setup_ns,hold_ns
func,slow,all,all,0.455,0.335
func,slow,u_bank0,request,5.079,0.834
func,slow,u_bank0,injection,6.069,0.957
func,slow,u_bank0,reset,1.699,3.693
func,slow,u_bank0,response,1.692,0.952
func,slow,u_bank0,scan,1.492,1.373
func,slow,u_bank0,inside,0.456,0.335
func,slow,u_bank1,request,3.407,1.381
func,slow,u_bank1,injection,6.130,0.899
func,slow,u_bank1,reset,4.310,1.537
func,slow,u_bank1,response,2.238,1.338
func,slow,u_bank1,scan,1.612,1.372
func,slow,u_bank1,inside,0.457,0.335
func,slow,u_bank2,request,5.470,0.814
func,slow,u_bank2,injection,6.124,0.906
func,slow,u_bank2,reset,1.711,3.680
func,slow,u_bank2,response,1.618,0.982
func,slow,u_bank2,scan,1.618,1.372
func,slow,u_bank2,inside,0.455,0.335
func,slow,u_bank3,request,4.286,1.153
func,slow,u_bank3,injection,6.101,0.925
func,slow,u_bank3,reset,4.309,1.537
func,slow,u_bank3,response,1.913,1.583
func,slow,u_bank3,scan,1.699,1.372
func,slow,u_bank3,inside,0.457,0.335
func,fast,all,all,3.024,0.019
func,fast,u_bank0,request,7.164,0.317
func,fast,u_bank0,injection,7.509,0.369
func,fast,u_bank0,reset,5.864,1.334
func,fast,u_bank0,response,5.916,0.271
func,fast,u_bank0,scan,3.024,0.506
func,fast,u_bank0,inside,5.352,0.095
func,fast,u_bank1,request,6.625,0.490
func,fast,u_bank1,injection,7.524,0.355
func,fast,u_bank1,reset,6.822,0.559
func,fast,u_bank1,response,6.087,0.418
func,fast,u_bank1,scan,3.117,0.505
func,fast,u_bank1,inside,5.352,0.095
func,fast,u_bank2,request,7.296,0.296
func,fast,u_bank2,injection,7.534,0.346
func,fast,u_bank2,reset,5.875,1.322
func,fast,u_bank2,response,5.852,0.284
func,fast,u_bank2,scan,3.060,0.505
func,fast,u_bank2,inside,5.350,0.095
func,fast,u_bank3,request,6.895,0.423
func,fast,u_bank3,injection,7.514,0.363
func,fast,u_bank3,reset,6.821,0.560
func,fast,u_bank3,response,6.004,0.487
func,fast,u_bank3,scan,3.150,0.505
func,fast,u_bank3,inside,5.352,0.095
shift,slow,all,all,4.048,0.335
shift,slow,u_bank0,request,36.379,0.834
shift,slow,u_bank0,injection,37.369,0.957
shift,slow,u_bank0,reset,32.999,3.693
shift,slow,u_bank0,response,32.992,0.952
shift,slow,u_bank0,scan,17.437,1.373
shift,slow,u_bank0,inside,31.756,0.335
shift,slow,u_bank1,request,34.707,1.381
shift,slow,u_bank1,injection,37.430,0.900
shift,slow,u_bank1,reset,35.609,1.537
shift,slow,u_bank1,response,33.538,1.338
shift,slow,u_bank1,scan,17.524,1.372
shift,slow,u_bank1,inside,31.757,0.335
shift,slow,u_bank2,request,36.770,0.814
shift,slow,u_bank2,injection,37.424,0.906
shift,slow,u_bank2,reset,33.011,3.680
shift,slow,u_bank2,response,32.918,0.982
shift,slow,u_bank2,scan,17.596,1.372
shift,slow,u_bank2,inside,31.755,0.335
shift,slow,u_bank3,request,35.586,1.153
shift,slow,u_bank3,injection,37.401,0.925
shift,slow,u_bank3,reset,35.609,1.537
shift,slow,u_bank3,response,33.213,1.583
shift,slow,u_bank3,scan,17.572,1.372
shift,slow,u_bank3,inside,31.757,0.335
shift,fast,all,all,4.240,0.019
shift,fast,u_bank0,request,38.463,0.317
shift,fast,u_bank0,injection,38.809,0.369
shift,fast,u_bank0,reset,37.164,1.334
shift,fast,u_bank0,response,37.216,0.271
shift,fast,u_bank0,scan,18.826,0.506
shift,fast,u_bank0,inside,36.652,0.095
shift,fast,u_bank1,request,37.925,0.490
shift,fast,u_bank1,injection,38.824,0.355
shift,fast,u_bank1,reset,38.122,0.559
shift,fast,u_bank1,response,37.387,0.418
shift,fast,u_bank1,scan,18.776,0.505
shift,fast,u_bank1,inside,36.652,0.095
shift,fast,u_bank2,request,38.596,0.296
shift,fast,u_bank2,injection,38.834,0.346
shift,fast,u_bank2,reset,37.175,1.322
shift,fast,u_bank2,response,37.152,0.284
shift,fast,u_bank2,scan,18.846,0.505
shift,fast,u_bank2,inside,36.650,0.095
shift,fast,u_bank3,request,38.195,0.423
shift,fast,u_bank3,injection,38.814,0.363
shift,fast,u_bank3,reset,38.121,0.560
shift,fast,u_bank3,response,37.304,0.487
shift,fast,u_bank3,scan,18.839,0.505
shift,fast,u_bank3,inside,36.652,0.095
