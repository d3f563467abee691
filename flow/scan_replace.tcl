# Every flop becomes its scan twin here, before the power grid, because scan_replace crashes on this kit once the grid
# exists. Scan inputs and enables stay open until the chains are stitched after global placement.
scan_replace
