run,rtl,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,record
1,c185eca,global placement,1.049,0.000,0.158,,,496786,runs/01_first_placement.rst
2,23635d8,global placement,-2.213,-2.574,0.159,,,,runs/02_repair_after_placement.rst
3,23635d8,global placement,-0.338,-0.338,0.159,,,687472,runs/02_repair_after_placement.rst
4,f9ab696,global placement,0.005,0.000,0.156,,,,runs/03_lane_fences.rst
5,f9ab696,global placement and legalization,1.422,0.000,0.154,,,697515,runs/03_lane_fences.rst
