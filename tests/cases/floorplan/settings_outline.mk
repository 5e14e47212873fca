# Settings case: the outline frozen by die and core areas
export DESIGN_NAME = iwan_wpd
export PLATFORM = asap7
export DIE_AREA = 0 0 370.948 185.492
export CORE_AREA = 2.052 2.16 368.928 183.33
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
