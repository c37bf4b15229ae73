# The base revision stitches the scan chains, so nothing is frozen here.
