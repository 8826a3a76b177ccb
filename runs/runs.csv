run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2
2a,36bf792,cts,-117.6,-134460.6,0.3,-,-,275203,43054.3
2b,36bf792,route,-128.2,-84414.2,-156.0,0,0,241664,39116.2
2c,36bf792,cts,-57.9,-38986.8,0.7,-,-,260613,40434.6
2d,80f4fb4,final,-46.6,-9386.6,5.1,0,0,156121,25625.1
2e,bd0aa6e,final,-63.8,-31177.0,6.7,0,0,152589,25233.7
3a,a566d63,final,-70.5,-22516.6,9.3,0,0,155113,25682.3
3c,bb1fb75,place,8.7,0.0,-6.6,-,-,136142,23878.6
3c,bb1fb75,final,-82.6,-1925.1,-2.7,0,0,154695,25720.5
4,bb1fb75,signoff,-74.7,-1334.0,3.7,0,0,154695,25720.5
5,a6cfde4,final,0.3,0.0,2.2,0,0,158367,26037.5
6,ad48d1f,signoff,9.2,0.0,10.0,0,0,158367,26037.5
7,359adae,eco,2.8,-,10.3,0,0,151028,-
7f,2ccce33,final,2.2,0.0,0.8,0,0,149822,25048.2
9,c0ee5bb,signoff,4.5,0.0,9.9,0,0,149822,25049.0
10,cb400d1,signoff,4.5,0.0,9.9,0,0,149822,25049.0
11a,-,eco,-1.7,-5.2,9.1,-,0,149689,25008.9
11b,d8a97c8,eco,-0.3,-0.5,11.1,-,0,149604,25054.6
11e,-,eco,-5.2,-12.5,5.1,-,0,141784,24569.3
11f,-,eco,-4.2,-6.4,5.1,-,0,143708,24737.3
11g,e71dce9,eco,-0.2,-0.2,5.1,-,0,143102,24732.5
11h,-,eco,-0.2,-0.2,5.1,-,0,143102,24732.5
12f,b911833,eco,3.8,0.0,2.9,-,0,142749,24683.9
12,b911833,signoff,6.7,0.0,2.3,0,0,142749,24683.9
13a,d820ce6,eco,4.2,0.0,5.1,-,0,142930,24680.6
13b,-,eco,-6.0,-15.3,5.1,-,0,142881,24648.8
13,56d00d2,signoff,6.8,0.0,2.4,0,0,142930,24680.6
14a,e2008e3,eco,1.6,0.0,0.3,-,0,141956,24533.2
14b,-,eco,-1.4,-2.8,5.1,-,0,142044,24538.7
14,198d607,signoff,0.8,0.0,0.85,0,0,141956,24533.3
15a,a82b7c7,patch,0.1,0.0,5.1,-,0,142053,24547.7
15b,-,patch,0.1,0.0,5.1,-,0,142054,24547.9
15c,-,patch,0.1,0.0,5.1,-,0,142053,24547.7
15,148e943,signoff,0.83,0.0,0.79,0,0,142053,24547.7
16a,79e53c0,patch,0.1,0.0,5.1,-,0,142064,24549.4
16,cbcbb45,signoff,0.83,0.0,0.91,0,0,142064,24549.4
