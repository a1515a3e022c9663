# scan flops
# scan_replace stops with an error once the power grid exists on this kit, so it runs right after the floorplan.
# The chains are stitched after global placement, by location.
scan_replace
