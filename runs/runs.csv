date,run,level,revision,stage,outline_um,cells,cell_area_um2,utilization_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,record
2026-12-21,chan-first-place,anadyr_chan,a,detailed placement,76.0 x 308.88,39349,5997.2,31.2,-24.6,-49.9,-16.1,not routed,not routed,2026-12-21-chan-outline.rst
2026-12-21,chan-outline-1,anadyr_chan,a,detailed placement,76.0 x 218.7,36956,5709.6,45.5,-15.6,-64.9,-14.6,not routed,not routed,2026-12-21-chan-outline.rst
2026-12-21,eq-first-place,anadyr_eq,a,detailed placement,686.0 x 244.8,22279,3852.8,,-104.3,-2389.7,5.7,not routed,not routed,2026-12-21-eq-first-place.rst
2026-12-21,eq-spine-rows,anadyr_eq,a,detailed placement,686.0 x 246.96,23184,4166.9,,-74.9,-384.8,8.1,not routed,not routed,2026-12-21-eq-stream-buffers.rst
2026-12-21,eq-north-strip,anadyr_eq,a,detailed placement,686.0 x 248.64,22179,3834.7,,38.8,0.0,10.5,not routed,not routed,2026-12-21-eq-stream-buffers.rst
2026-12-21,chan-rtl-update,anadyr_chan,a,detailed placement,76.0 x 218.7,39548,6037.9,48.1,-31.4,-148.5,-16.5,not routed,not routed,2026-12-21-chan-outline.rst
2026-12-21,chan-outline-2,anadyr_chan,a,detailed placement,76.0 x 220.86,39549,6027.4,47.4,-71.4,-909.7,-16.5,not routed,not routed,2026-12-21-chan-outline.rst
2026-12-21,eq-final,anadyr_eq,a,detailed placement,686.0 x 248.64,22186,3840.2,,-55.2,-55.2,9.6,not routed,not routed,2026-12-21-eq-stream-buffers.rst
2026-12-21,chan-synthesis-margin,anadyr_chan,a,detailed placement,76.0 x 220.86,39882,6111.1,48.1,20.7,0.0,-16.2,not routed,not routed,2026-12-21-synthesis-margin.rst
2026-12-21,chan-outline-3,anadyr_chan,a,detailed placement,76.0 x 222.75,39933,6131.4,47.7,33.2,0.0,-15.8,not routed,not routed,2026-12-21-synthesis-margin.rst
2026-12-21,eq-synthesis-margin,anadyr_eq,a,detailed placement,686.0 x 250.53,22765,3884.9,,31.9,0.0,10.3,not routed,not routed,2026-12-21-synthesis-margin.rst
2026-12-21,chan-guarded-reads,anadyr_chan,a,detailed placement,76.0 x 222.75,40029,6128.5,47.7,30.2,0.0,-16.1,not routed,not routed,2026-12-21-chan-equivalence.rst
2026-12-21,eq-guarded-reads,anadyr_eq,a,detailed placement,686.0 x 250.53,22557,3859.5,,118.2,0.0,9.3,not routed,not routed,2026-12-21-chan-equivalence.rst
