run,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
dev-01,floorplan (grid failed),,,,,,
dev-02,placement,-2.93,-204.6,-0.60,18% of die over capacity,not routed,1752180
dev-03,placement,-2.98,-193.8,-0.61,22% of die over capacity,not routed,1750830
dev-04,placement,-3.02,-182.5,-0.59,20% of die over capacity,not routed,1751090
dev-05,placement,-2.61,-144.5,-0.59,19% of die over capacity (119258 tracks),not routed,1761160
real-01,placement,-0.90,-158.2,-0.20,18978 tracks (1.7% of die over capacity),not routed,1710900
real-02,placement,-1.48,-169.7,-0.27,37771 tracks (2.1% of die over capacity),not routed,1711540
real-03,placement,-1.66,-100.8,-0.09,4065 tracks (1.7% of die over capacity),not routed,1708600
real-04,placement (grid study),-3.35,-379.2,-0.22,6829 tracks (2.4% of die over capacity),not routed,1711970
real-05,placement,-1.66,-100.8,-0.09,4065 tracks (1.7% of die over capacity),not routed,1708600
real-06,placement (grid study),-1.58,-360.1,-0.25,not measured,not routed,1711440
real-07,placement,-1.79,-423.1,-0.25,6019 tracks (1.9% of die over capacity),not routed,1712010
