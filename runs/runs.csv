run,commit,stage,templates,cells,util_pct,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,note
synth-4t,387718a,synth,4,36036,,,,,,,1473006,first synthesis with constraints
trial-4t,387718a,synth,4,36297,,,,,,,1473356,area only
trial-3t,387718a,synth,3,34035,,,,,,,1443308,area only
trial-2t,387718a,synth,2,31886,,,,,,,1415241,area only
synth-2t,cdd5a16,synth,2,30932,,,,,,,1392497,area only; NUM_TEMPLATES parameter with absent templates' registers removed
placed-4t,387718a,dplace,4,42034,58.4,0.555,0.000,-0.539,,,1473006,CI flow; ideal clocks and placement parasitics; hold before any tree
placed-2t,4feaf9e,dplace,2,36080,58.1,0.430,0.000,-0.519,,,1394169,CI flow from a clean clone with an empty HOME (1 min 33 s); ideal clocks and placement parasitics
