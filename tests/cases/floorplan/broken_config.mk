# Flow settings that miss the partition targets, for the negative case of check_floorplan.py
export CORE_UTILIZATION_TARGET = 0.60
export MAX_ROUTING_LAYER = M8
