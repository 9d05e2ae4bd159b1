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
2026-12-21,chan-first-route,anadyr_chan,a,GDS,76.0 x 222.75,49080,6939.9,54.0,15.9,0.0,12.0,2 tracks,0,2026-12-21-chan-first-route.rst
2026-12-21,eq-first-route,anadyr_eq,a,GDS,686.0 x 257.28,30925,4523.7,,-11.6,,7.6,not kept,0,2026-12-21-eq-first-route.rst
2026-12-21,chan-outline-4,anadyr_chan,a,GDS,76.0 x 229.5,49811,7001.1,52.4,18.7,0.0,11.4,1 track,0,2026-12-21-chan-first-route.rst
2026-12-21,eq-scan-enable,anadyr_eq,a,GDS,686.0 x 257.28,28311,4305.8,,81.0,0.0,7.5,not kept,0,2026-12-21-eq-first-route.rst
2026-12-21,chan-memory-clock,anadyr_chan,a,GDS,76.0 x 229.5,48898,6936.6,51.9,33.8,0.0,10.0,3 tracks,0,2026-12-21-chan-first-route.rst
2026-12-21,eq-memory-clock,anadyr_eq,a,GDS,686.0 x 257.28,28337,4295.0,,106.5,0.0,8.3,not kept,0,2026-12-21-eq-first-route.rst
2026-12-21,chan-memory-straps,anadyr_chan,a,GDS,76.0 x 229.5,48997,6895.8,51.6,20.3,0.0,11.5,1 track,0,2026-12-21-chan-first-route.rst
2026-12-21,chan-grid-2p7,anadyr_chan,a,GDS,76.0 x 229.5,49507,6938.9,52.0,27.5,0.0,10.7,1 track,0,2026-12-21-chan-first-route.rst
2026-12-21,eq-chain-cut,anadyr_eq,a,GDS,686.0 x 257.28,30979,4533.5,,39.3,0.0,1.9,82 tracks,0,2026-12-21-eq-first-route.rst
2026-12-21,eq-chain-buffers,anadyr_eq,a,GDS,686.0 x 257.28,not kept,not kept,,94.3,0.0,7.8,not kept,0,2026-12-21-eq-first-route.rst
2026-12-21,eq-chain-order,anadyr_eq,a,GDS,686.0 x 257.28,32536,4645.6,,94.1,0.0,8.2,89 tracks,0,2026-12-21-eq-first-route.rst
2026-12-21,chan-hold-margin,anadyr_chan,a,GDS,76.0 x 229.5,47349,6743.1,50.5,25.9,0.0,7.6,1 track,0,2026-12-21-hold-buffers.rst
2026-12-21,chan-delay-cells,anadyr_chan,a,GDS,76.0 x 229.5,46156,6557.6,49.1,27.8,0.0,7.1,33 tracks,0,2026-12-21-hold-buffers.rst
2026-12-21,chan-margin-probe,anadyr_chan,a,GDS,76.0 x 229.5,45183,6514.5,48.8,26.7,0.0,5.5,2 tracks,0,2026-12-21-hold-buffers.rst
2026-12-21,chan-r10-first,anadyr_chan,a,GDS,76.0 x 229.5,47720,6853.8,51.3,23.5,0.0,6.4,not kept,0,2026-12-21-hold-buffers.rst
2026-12-21,eq-r10-buffers,anadyr_eq,a,GDS,686.0 x 257.28,27474,4189.1,,88.2,0.0,7.6,180 tracks,0,2026-12-21-hold-buffers.rst
2026-12-21,eq-r10-delay-cells,anadyr_eq,a,GDS,686.0 x 257.28,27055,4075.4,,36.1,0.0,4.8,not kept,0,2026-12-21-hold-buffers.rst
2026-12-21,chan-r10-outline,anadyr_chan,a,GDS,76.0 x 227.34,47966,6868.2,52.1,27.4,0.0,5.5,1 track,0,2026-12-21-hold-buffers.rst
2026-12-21,eq-r10-outline,anadyr_eq,a,GDS,686.0 x 255.12,27863,4131.8,,130.0,0.0,7.2,54 tracks,0,2026-12-21-hold-buffers.rst
2026-12-21,chan-revb-first,anadyr_chan,b,GDS,76.0 x 214.92,47867,6861.3,55.9,24.3,0.0,7.7,not kept,0,2026-12-21-revision-b.rst
2026-12-21,chan-revb-keep-logic,anadyr_chan,b,GDS,76.0 x 214.92,47833,6855.0,55.8,26.3,0.0,8.1,1 track,0,2026-12-21-revision-b.rst
2026-12-21,eq-revb-first,anadyr_eq,b,GDS,686.0 x 242.70,29075,4229.9,,64.4,0.0,8.4,not kept,52,2026-12-21-revision-b.rst
2026-12-21,eq-revb-m6-offset,anadyr_eq,b,GDS,686.0 x 242.70,29630,4283.6,,70.1,0.0,6.6,64 tracks,0,2026-12-21-revision-b.rst
2026-12-22,chan-eco-a,anadyr_chan,a,GDS,76.0 x 227.34,48268,6912.6,52.4,27.8,0.0,5.5,not kept,0,2026-12-22-eco-flow.rst
2026-12-22,chan-eco-b,anadyr_chan,b,GDS,76.0 x 214.92,48136,6899.3,56.2,25.9,0.0,8.1,not kept,0,2026-12-22-eco-flow.rst
2026-12-22,eq-eco-a,anadyr_eq,a,GDS,686.0 x 255.12,27997,4147.0,,129.9,0.0,7.2,not kept,0,2026-12-22-eco-flow.rst
2026-12-22,eq-eco-b,anadyr_eq,b,GDS,686.0 x 242.70,29757,4298.5,,69.6,0.0,6.4,not kept,0,2026-12-22-eco-flow.rst
2026-12-22,chan-eco-signoff-a,anadyr_chan,a,GDS,76.0 x 227.34,48524,6952.5,52.7,28.3,0.0,5.3,not kept,0,2026-12-22-eco-signoff.rst
2026-12-22,chan-eco-signoff-b,anadyr_chan,b,GDS,76.0 x 214.92,48391,6939.2,56.5,26.0,0.0,8.1,not kept,0,2026-12-22-eco-signoff.rst
2026-12-22,eq-eco-signoff-a,anadyr_eq,a,GDS,686.0 x 255.12,27997,4147.0,,129.9,0.0,7.2,not kept,0,2026-12-22-eco-signoff.rst
2026-12-22,eq-eco-signoff-b,anadyr_eq,b,GDS,686.0 x 242.70,29757,4298.5,,69.6,0.0,6.4,not kept,0,2026-12-22-eco-signoff.rst
2026-12-23,eq-eco-results-a,anadyr_eq,a,GDS,686.0 x 255.12,28066,4153.4,,129.6,0.0,7.4,not kept,0,2026-12-23-sequence-results.rst
2026-12-23,eq-eco-results-b,anadyr_eq,b,GDS,686.0 x 242.70,29827,4304.9,,69.2,0.0,6.1,not kept,0,2026-12-23-sequence-results.rst
