# Monitor keep-out on the south edge: x1 y1 x2 y2 in um, a 300 um square centred 500 um east of the midline
export MONITOR_KEEPOUT = 1479.44 0 1779.44 300
