0001-bist-untested-switched-buffers.patch
0002-burst-engine-reacquire.patch
0004-bist-stopped-partition-clock.patch
0005-burst-engine-acquisition-gate.patch
0006-search-floor-beside-detection.patch
0007-partition-reset-from-synchronizer.patch
0008-burst-timing-frame-windows.patch
0009-job-holds-from-first-column.patch
0010-dedup-256-columns.patch
0011-search-opens-by-power.patch
0012-fifo-reset-in-step.patch
0013-scan-port-for-nineteenth-chain.patch
0014-job-queue-late-push.patch
0015-burst-start-from-symbol-edges.patch
0016-link-hands-live-tracks-first.patch
0017-dedup-holds-more-frames.patch
0018-job-queue-wait.patch
0019-scan-ports-for-more-chains.patch
0020-burst-start-in-band.patch
0021-dedup-clock-gate.patch
0022-burst-start-header-products.patch
