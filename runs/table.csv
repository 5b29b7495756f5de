run,stage,acs_units,cells,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
1,synthesis,16,54723,,,,,,838301,01_acs_units.rst
2,synthesis,8,54499,,,,,,,01_acs_units.rst
2,synthesis,32,56950,,,,,,,01_acs_units.rst
3,detailed placement,8,,-5.440,-36.90,,,,,02_scan_order.rst
4,detailed placement,8,,-2.640,-35.70,-0.665,,,,02_scan_order.rst
5,detailed placement,8,,-1.907,-83.42,-0.647,,,,03_placement.rst
6,detailed placement,8,,-0.972,-14.52,-0.642,,,,03_placement.rst
7,detailed placement,8,40566,0.829,0.00,-0.669,,,,03_placement.rst
8,synthesis,8,40026,,,,,,640735,03_placement.rst
8,global placement and scan stitch,8,,-1.436,-114.45,-0.478,0.0988,,773617,03_placement.rst
8,detailed placement,8,,0.801,0.00,-0.628,,,813232,03_placement.rst
