Spacing between stacked macros
==============================

The first detailed route ended with three markers, all on M4 at the edge between two macros
placed on top of each other::

  violation type: Metal Spacing
        srcs: inst:u_ingress.u_rf0.u_mem inst:u_ingress.u_rf2.u_mem
        bbox = (2.2600, 155.7760) - (10.4200, 155.8080) on Layer M4
  violation type: Metal Spacing
        srcs: net:_014447_ inst:u_manifest.u_lo.u_mem
        bbox = (132.7520, 44.1600) - (132.7760, 44.2080) on Layer M4

The regfile pairs were stacked 32 nm apart, and their wide M4 obstructions broke the spacing to
each other. The manifest pair abutted, and the wire into the lowest pin of the upper macro
(rd_out[0] of u_manifest/u_hi) ran too close to the obstruction of the lower one. Both stacks now
keep one halo (2 um) between their macros, and the route closed without markers.

=======================  =============  ===========
Run                      global route   markers
=======================  =============  ===========
route_regfiles_abutted   no overflow    3
route_regfile_halo       no overflow    1
route_manifest_halo      no overflow    0
=======================  =============  ===========
