0001-bist-untested-switched-buffers.patch
0002-burst-engine-reacquire.patch
0004-bist-stopped-partition-clock.patch
0005-burst-engine-acquisition-gate.patch
0006-search-floor-beside-detection.patch
0008-burst-timing-frame-windows.patch
