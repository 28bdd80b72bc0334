run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
lsm_bank_first_route,ddea217,lsm_bank,final,0.555,0.000,0.131,0,0,133311,"sign-off figures; layout stages not yet committed; mutants and record open"
