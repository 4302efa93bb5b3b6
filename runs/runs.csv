run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
r01,bc70bb1,dba_tile,synthesis,,,,,,1658.0,12101,first synthesis at 889 ps
r01,bc70bb1,dba_top,synthesis,,,,,,2312.2,13923,own cells; tiles and SRAMs excluded
r01,bc70bb1,dba_tile,detail_place,-14.4,-191.2,-6.6,,,1847.3,12997,ideal clocks; no hold repair yet
r01,bc70bb1,dba_top,detail_place,-0.7,-0.7,-7.4,,,3616.0,22644,tile by its placed SS model
r02,deb570b,dba_tile,synthesis,,,,,,1694.2,12480,aim at 95% of the period
r02,deb570b,dba_top,synthesis,,,,,,2396.5,14513,own cells
r02,deb570b,dba_tile,detail_place,42.6,0.0,-6.5,,,1840.0,12778,scan_en setup false in the flow; loop +90.6
r02,deb570b,dba_top,detail_place,61.5,0.0,-6.5,,,3656.5,22626,tile by its placed SS model
