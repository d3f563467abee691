# ABC's buffers are taken out before the floorplan, so that CORE_UTILIZATION sizes the core on logic cells alone.
remove_buffers
