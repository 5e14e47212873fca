# Settings case: neither a utilization nor a frozen outline
export DESIGN_NAME = iwan_wpd
export PLATFORM = asap7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
