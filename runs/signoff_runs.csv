date,commit,name,verdict,seconds,setup_slack_ns,hold_slack_ns,power_mw,failed,open
2026-12-24 11:23,88932fc2ca32,bfc_bank,PASS,1856,0.025049,0.014851,36.6364,,
2026-12-24 12:17,88932fc2ca32,bfc_top,PASS,3213,0.017257,0.006513,317.848,,
2026-12-24 15:48,8314280ef062,bfc_bank,PASS,1753,0.021936,0.014029,36.5507,,
2026-12-24 16:46,8314280ef062,bfc_top,FAIL,3504,0.009816,0.006114,317.134,clocks,
2026-12-24 20:26,d112beefaa6c,bfc_bank,PASS,1672,0.018798,0.015022,36.5959,,
2026-12-24 21:28,d112beefaa6c,bfc_top,PASS,3704,0.027814,0.004124,317.922,,
2026-12-25 04:00,03ef13a45c35,bfc_bank,PASS,1838,0.018798,0.015022,36.5959,,
2026-12-25 04:53,03ef13a45c35,bfc_top,PASS,3207,0.027814,0.004124,317.922,,
2026-12-25 08:37,d680d1c82ba5,bfc_bank,PASS,1434,0.018798,0.015022,36.5959,,
2026-12-25 10:44,30bcc721f2e3,bfc_bank_1450,PASS,2214,0.015646,0.018412,38.8335,,
2026-12-25 12:19,30bcc721f2e3,bfc_top_1450,FAIL,5707,0.016189,0.002553,344.5,ir,
2026-12-25 13:44,4521a7a3ffda,bfc_bank,PASS,1971,0.018798,0.015022,36.5959,,
2026-12-25 14:17,a4af2adf0a5b,bfc_bank_1450,PASS,2153,0.015646,0.018412,38.8335,,
2026-12-25 15:28,0da0f8c9ff91,bfc_bank_1450,PASS,1956,0.015646,0.018412,38.8335,,
2026-12-25 15:33,a4af2adf0a5b,bfc_top_1450,FAIL,4537,0.016374,0.002649,344.502,ir,
2026-12-25 16:40,0da0f8c9ff91,bfc_top_1450,PASS,4281,0.016374,0.002649,344.502,,
2026-12-25 17:50,4521a7a3ffda,bfc_top,PASS,3876,0.027814,0.004124,317.922,,
2026-12-25 20:34,ccf30920ea9e,bfc_bank_1450,PASS,1494,0.015646,0.018412,38.8335,,
2026-12-25 21:36,ccf30920ea9e,bfc_top_1450,FAIL,3703,0.008623,0.003141,344.71,ir,
2026-12-25 22:16,67a33a02a731,bfc_bank_1450,PASS,1539,0.015646,0.018412,38.8335,,
2026-12-25 23:17,67a33a02a731,bfc_top_1450,PASS,3668,0.007694,0.003122,344.711,,
2026-12-26 01:40,d3b43a72e298,bfc_bank,PASS,1560,0.018798,0.015022,36.5959,,
2026-12-26 02:40,d3b43a72e298,bfc_top,PASS,3612,0.027814,0.004124,317.922,,
2026-12-26 15:47,3e1d210ab811,bfc_bank,FAIL,4238,0.0263,0.016328,36.4472,sdc,
2026-12-26 17:23,247a095f2d50,bfc_bank_1450,PASS,4415,0.024376,0.000844,39.0804,,
2026-12-26 18:03,3e1d210ab811,bfc_top,FAIL,8189,0.01207,0.004502,316.797,levels,
2026-12-26 18:03,247a095f2d50,bfc_bank,PASS,5317,0.0263,0.016328,36.4472,,
2026-12-26 19:12,247a095f2d50,bfc_top_1450,PASS,6553,0.016159,0.003078,344.883,,
2026-12-26 19:18,247a095f2d50,bfc_top,FAIL,4395,,,,gatesim size equiv rtl structure crossings macros power ir corners parasitics slack clocks electrical sdc constrained exceptions,
2026-12-26 20:15,247a095f2d50,bfc_top,PASS,3250,0.01207,0.004502,316.797,,
2026-12-26 22:54,295044b5743f,bfc_bank,PASS,3112,0.0263,0.016328,36.4472,,
2026-12-26 23:01,295044b5743f,bfc_bank_1450,PASS,3245,0.024376,0.000844,39.0804,,
2026-12-27 01:22,295044b5743f,bfc_top_1450,PASS,8442,0.016159,0.003078,344.883,,
2026-12-27 01:41,295044b5743f,bfc_bank,PASS,5291,0.0263,0.016328,36.4472,,
2026-12-27 03:48,295044b5743f,bfc_top,PASS,7622,0.01207,0.004502,316.797,,
2026-12-27 08:50,9609f3aebc5e,bfc_bank_1450,PASS,11412,0.024376,0.000844,39.0804,,
2026-12-27 09:01,9609f3aebc5e,bfc_bank,PASS,12129,0.0263,0.016328,36.4472,,
2026-12-27 11:37,9609f3aebc5e,bfc_top_1450,PASS,10060,0.015229,0.004141,345.69,,
2026-12-27 11:38,9609f3aebc5e,bfc_top,PASS,9352,0.010408,0.002144,316.182,,
