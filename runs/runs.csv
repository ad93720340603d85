date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
2026-12-22,vec_part,3_place,-82.8,-3740.5,-25.1,,,8342,0471269
2026-12-22,vec_part,4_cts,-38.8,-16306.9,-8.7,,,8342,0471269
2026-12-22,vec_part,4_cts,0.0,0.0,-13.7,,,8342,425873f
2026-12-22,lampang_vec,3_place,0.0,0.0,-1.3,71,,43926,425873f
2026-12-22,vec_part,5_2_detail_route,-27.8,-15185.4,-10.8,1,632,8342,425873f
2026-12-22,vec_part,6_final,-4.0,-40.7,-27.6,3,0,8342,9b2c26c
2026-12-22,vec_part,6_final,-6.5,-26.7,-26.5,3,0,7838,9b2c26c
2026-12-22,vec_part,6_final,0.0,0.0,-35.4,0,0,7838,59fe59e
2026-12-22,vec_part,6_final,-15.5,-15.5,-7.7,0,0,7838,2317bf0
2026-12-22,lampang_vec,6_final,0.0,0.0,-6.4,0,0,41581,59fe59e
2026-12-22,lampang_vec,3_place,-4708.9,-9136772.4,9.5,,,68451,8c56447
2026-12-22,vec_part,3_place,-4.4,-13.1,3.7,,,9141,13e2c5d
2026-12-22,vec_part,6_final,5.4,0.0,6.1,0,0,9141,13e2c5d
2026-12-22,vec_part,3_place,-12.8,-269.7,2.6,,,8787,663b908
2026-12-22,vec_part,6_final,5.3,0.0,7.2,0,0,8787,663b908
2026-12-22,vec_part,3_place,-12.4,-259.1,2.7,,,8787,bbd3a96
2026-12-22,vec_part,6_final,13.2,0.0,7.6,0,0,8787,bbd3a96
2026-12-22,lampang_vec,3_place,-177.0,-27406.4,8.3,,,59275,cdbd04f
2026-12-22,lampang_vec,4_cts,0.0,0.0,5.0,,,59275,cdbd04f
2026-12-22,lampang_vec,5_2_detail_route,-56.7,-2188.1,6.2,5004,721,59275,cdbd04f
2026-12-22,lampang_vec,3_place,-71.3,-13275.0,8.4,,,61626,df5269a
2026-12-22,lampang_vec,6_final,0.0,0.0,7.2,0,0,61626,df5269a
2026-12-22,lampang_vec,5_2_detail_route,,,,,984,61626,f15c8aa+M6 straps (not kept)
2026-12-22,vec_part,6_final,10.6,0.0,8.6,0,0,8787,ec8b2e7
2026-12-22,lampang_vec,5_2_detail_route,,,,,1888,61626,04e9056+M6 pairs over partition pins (not kept)
2026-12-22,lampang_vec,3_place,-187.4,-61498.2,8.6,,,61626,e9c9566
2026-12-23,vec_part,3_place,-14.2,-306.5,2.7,,,8787,30bd2c1
2026-12-23,vec_part,6_final,10.8,0.0,8.8,0,0,8787,30bd2c1
2026-12-23,lampang_vec,3_place,43.1,0.0,7.1,,,61626,30bd2c1
2026-12-23,lampang_vec,6_final,21.7,0.0,7.1,0,0,61626,30bd2c1
2026-12-23,lampang_vec,3_place,48.0,0.0,7.1,,,61626,552c4f5 (partitions at their port budgets)
2026-12-23,lampang_vec,6_final,18.8,0.0,7.2,0,0,61626,552c4f5
2026-12-23,vec_part,3_place,7.0,0.0,1.1,,,7232,9c45227 (collector depth 3)
2026-12-23,vec_part,6_final,14.7,0.0,7.9,0,0,7232,9c45227
2026-12-23,lampang_vec,3_place,29.6,0.0,0.1,,,54740,9c45227 (partitions at their port budgets)
2026-12-23,lampang_vec,6_final,5.0,0.0,7.0,0,0,54740,9c45227
2026-12-23,vec_part,6_final,14.7,0.0,7.9,0,0,7232,9c45227 (rebuilt from an empty build folder)
2026-12-23,lampang_vec,6_final,5.0,0.0,7.0,0,0,54740,9c45227 (rebuilt from an empty build folder)
2026-12-24,lampang_vec,3_place,34.0,0.0,-1.6,,,54481,25a5944 (micro-op queue read; partitions at their port budgets)
2026-12-24,lampang_vec,6_final,-13.4,-265.1,7.1,0,0,54481,25a5944 (ECO mended hold alone; not kept)
2026-12-24,lampang_vec,6_final,1.0,0.0,7.1,0,0,54481,a475250 (ECO mends setup; a load ahead of a port buffer; not kept)
2026-12-24,lampang_vec,3_place,34.2,0.0,-1.9,,,54481,c564a85+scan ports held too (partitions at their port budgets; not kept)
2026-12-24,lampang_vec,6_final,5.0,0.0,7.2,0,0,54481,c564a85+scan ports held too (slew at scan_in[20]; not kept)
2026-12-24,lampang_vec,3_place,40.4,0.0,-2.5,,,54481,c564a85 (functional port nets held; partitions at their port budgets)
2026-12-24,lampang_vec,6_final,1.6,0.0,7.1,0,0,54481,c564a85
2026-12-24,vec_part,6_final,14.7,0.0,7.9,0,0,7232,7713583 (fresh clone and empty build folder; equal byte for byte)
2026-12-24,lampang_vec,6_final,1.6,0.0,7.1,0,0,54481,7713583 (fresh clone and empty build folder; equal byte for byte)
2026-12-25,vec_part,3_place,13.6,0.0,3.5,,,7212,8ca693d (ring handshake mended; empty build folder)
2026-12-25,vec_part,6_final,16.9,0.0,9.1,0,0,7212,8ca693d
2026-12-25,lampang_vec,3_place,33.8,0.0,0.3,,,54182,8ca693d (partitions at their port budgets)
2026-12-25,lampang_vec,6_final,-3.8,-7.0,6.9,0,0,54182,8ca693d (ECO stage left the gather unit's used_q path; sign-off slack +4.2 ps)
