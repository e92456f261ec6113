run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
quad_first_route,8a73ae6,lrm_quad,final,77.3,0.0,7.3,0,0,1738.7,"build/signoff/quad_full on an uncommitted working tree; worst setup on sts_crc_count[8] at SS, worst hold phy_rx_data[86] at FF in shift; 19 checks passed, bench-dependent checks, rtl, crossings and record open"
