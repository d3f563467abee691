# ABC's buffers are taken out before the floorplan, so that the utilisation at the floorplan counts logic cells alone.
remove_buffers
