run,date,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),commit
p01,2026-12-25,wdec_partition,detailed placement,+31.9,0,,0.099 (placement density),,10254,45d2838 + working tree
t01,2026-12-25,auklet_wdec,detailed placement (check failed),-237.9,,,0.099 (placement density),,,45d2838 + working tree
t02,2026-12-25,auklet_wdec,detailed placement,+119.0,0,,0.099 (placement density),,124239,45d2838 + working tree
p02,2026-12-25,wdec_partition,detailed placement,+33.1,0,,0.099 (placement density),,10245,45d2838 + working tree
t03,2026-12-25,auklet_wdec,detailed placement,+95.0,0,,0.100 (placement density),,124225,45d2838 + working tree
