run,date,level,stage reached,WNS,TNS,hold,overflow,DRC count,area,commit,figures
001-slice-place,2026-12-23,wdb_slice,placed,-0.133,-10.699,-0.010,,,9315,3d1344d,flow
002-slice-place-repair,2026-12-23,wdb_slice,placed,0.021,0.000,-0.010,,,9240,c235829,flow
003-top-place-trial,2026-12-23,wdb_top,placed,-0.323,-18.210,-0.0013,,,63545,c235829,flow
004-top-place,2026-12-23,wdb_top,placed,-0.253,-13.088,-0.0004,,,63682,384561d,flow
synth-trial,2026-12-23,wdb_slice,synthesized,0.002,,,,,7969,9d88780,synthesis
synth-trial,2026-12-23,wdb_top,synthesized,0.004,,,,,4359,9d88780,synthesis
synth-trial,2026-12-23,wdb_slice,synthesized,0.006,,,,,,be59225,synthesis
synth-trial,2026-12-23,wdb_top,synthesized,0.014,,,,,,be59225,synthesis
005-slice-route,2026-12-23,wdb_slice,routed,0.0126,0.000,0.0077,0,0,7537,2d0c2e7,sign-off
006-top-route,2026-12-23,wdb_top,routed,0.0197,0.000,0.0039,0,0,,ab476da,sign-off
007-macro-grid,2026-12-23,wdb_slice,routed,0.0068,0.000,0.0073,0,0,7641,cb94349,sign-off
007-macro-grid,2026-12-23,wdb_top,routed,0.0211,0.000,0.0020,0,0,7154,cb94349,sign-off
008-power-grid,2026-12-23,wdb_slice,routed,0.0074,0.000,0.0062,0,0,7585,e314d88,sign-off
008-power-grid,2026-12-23,wdb_top,routed,0.0158,0.000,-0.0002,0,0,,e314d88,"flow setup, sign-off hold"
010-first-full-pass,2026-12-23,wdb_slice,placed,0.0194,0.000,-0.0102,,,9220,6a33418,flow
010-first-full-pass,2026-12-23,wdb_top,placed,-0.0060,-0.006,-0.0006,,,64142,6a33418,flow
010-first-full-pass,2026-12-23,wdb_slice,routed,0.0064,0.000,0.0060,0,0,7682,6a33418,flow
010-first-full-pass,2026-12-23,wdb_top,routed,0.0158,0.000,0.0009,0,0,7335,6a33418,flow
011-drain-trace,2026-12-24,wdb_top,placed,-0.0060,-0.006,-0.0006,,,64142,cf02742,flow
012-drain-reclaim,2026-12-24,wdb_top,placed,-0.0067,-0.011,-0.0006,,,64152,25571c1,flow
013-drain-act-order,2026-12-24,wdb_top,placed,-0.0073,-0.011,0.0030,,,64109,13789cb,flow
014-drain-fullest-slice,2026-12-24,wdb_top,placed,0.0020,0.000,0.0019,,,64125,704e821,flow
015-top-input-hold,2026-12-24,wdb_top,routed,0.0243,0.000,0.0035,0,0,,f3f3d92,flow
019-top-mutants,2026-12-24,wdb_top,function,,,,,,,227b966,sign-off
021-flat-timing,2026-12-24,flat,routed,0.0338,0.000,0.0043,,,,f8cafee,flat check
022-idle-power,2026-12-24,wdb_top,routed,,,,,,,2481c37,power check
023-release-1.0,2026-12-24,wdb_slice,routed,0.0074,0.000,0.0062,0,0,7585,8a912d6,sign-off
023-release-1.0,2026-12-24,wdb_top,routed,0.0171,0.000,0.0082,0,0,7315,8a912d6,sign-off
024-scan-enable,2026-12-24,wdb_slice,routed,0.0065,0.000,0.0082,,,,fd7e45e,sign-off
024-scan-enable,2026-12-24,wdb_top,routed,0.0218,0.000,0.0075,,,,fd7e45e,sign-off
025-eco-stage,2026-12-24,wdb_slice,eco,0.0064,0.000,0.0060,,,,eaeab67,flow
025-eco-stage,2026-12-24,wdb_top,eco,0.0136,0.000,0.0083,,,,eaeab67,flow
026-slice-skew,2026-12-24,wdb_top,routed,0.0220,0.000,0.0083,,,,db91d7e,sign-off
027-gds-merge,2026-12-24,wdb_top,routed,,,,,,,bb3628f,sign-off
028-input-hold,2026-12-24,wdb_top,routed,,,,,,,5a9e01c,hand-off check
029-release-1.1-start,2026-12-24,wdb_slice,routed,0.0065,0.000,0.0082,0,0,7583,365385b,sign-off
029-release-1.1-start,2026-12-24,wdb_top,eco,0.0095,0.000,0.0075,,,,365385b,flow
030-shift-clock,2026-12-24,wdb_top,routed,0.0088,0.000,0.0076,,,,fe161ef,sign-off
031-release-1.1,2026-12-24,wdb_slice,routed,0.0065,0.000,0.0082,0,0,7583,eab19cf,sign-off
031-release-1.1,2026-12-24,wdb_top,routed,0.0088,0.000,0.0076,,469,7409,eab19cf,sign-off
032-placeholder-top,2026-12-24,wdb_top,routed,,,,,0,,01e7fc8,sign-off
034-drain-places,2026-12-24,wdb_top,placed,-0.0258,-0.032,-0.0168,,,64313,d0d7d0f,flow
034-drain-places,2026-12-24,wdb_top,routed,0.0124,0.000,0.0065,0,0,66022,d0d7d0f,flow
035-top-port-buffer-eco,2026-12-24,wdb_top,eco,0.0258,0.000,0.0076,,,,ef8d014,sign-off
036-release-1.2,2026-12-25,wdb_slice,placed,0.0221,0.000,-0.0024,,,,12d8a91,flow
036-release-1.2,2026-12-25,wdb_top,placed,-0.0453,-1.097,-0.0057,,,,12d8a91,flow
036-release-1.2,2026-12-25,wdb_slice,routed,0.0112,0.000,0.0069,0,0,7514,12d8a91,sign-off
036-release-1.2,2026-12-25,wdb_top,routed,0.0068,0.000,0.0058,,0,7557,12d8a91,sign-off
038-slice-mutants,2026-12-25,wdb_slice,function,,,,,,,3ff4ed0,sign-off
038-slice-mutants,2026-12-25,wdb_top,function,,,,,,,3ff4ed0,sign-off
040-wr-pick-one-hot,2026-12-25,wdb_top,placed,-0.0498,-1.275,-0.0050,,,,c06cc90,flow
040-wr-pick,2026-12-25,wdb_top,placed,0.0050,0.000,-0.0058,,,,1ddb8fa,flow
040-wr-pick-region,2026-12-25,wdb_top,placed,-0.0687,-0.829,-0.0032,,,,1ddb8fa,flow
040-wr-pick,2026-12-25,wdb_top,routed,0.0163,0.000,0.0086,,,,1ddb8fa,sign-off
040-wr-pick-tracker,2026-12-25,wdb_top,placed,-0.0110,-0.036,-0.0024,,,,af291e0,flow
040-wr-pick-tracker,2026-12-25,wdb_top,routed,0.0132,0.000,0.0080,,,,af291e0,flow
041-release-1.3,2026-12-25,wdb_slice,placed,0.0221,0.000,-0.0024,,,,86d9e3d,flow
041-release-1.3,2026-12-25,wdb_top,placed,-0.0158,-0.049,-0.0051,,,,86d9e3d,flow
041-release-1.3,2026-12-25,wdb_slice,routed,0.0112,0.000,0.0069,0,0,7514,86d9e3d,sign-off
041-release-1.3,2026-12-25,wdb_top,routed,0.0281,0.000,0.0087,,0,7417,86d9e3d,sign-off
042-crosstalk-bound,2026-12-25,wdb_slice,routed (clock rule),0.0157,0.000,0.0064,194,0,,5662798,flow
042-crosstalk-bound,2026-12-25,wdb_top,routed (bus rule),-0.1387,-2.355,-0.0239,0,93951,,5662798,flow
042-crosstalk-bound,2026-12-25,wdb_top,routed (slice clock rule views),-0.0680,-0.616,0.0066,,0,,332966e,flow
044-release-1.4,2026-12-25,wdb_slice,placed,0.0221,0.000,-0.0024,,,,c4f50e7,flow
044-release-1.4,2026-12-25,wdb_top,placed,-0.0155,-0.046,,,,,c4f50e7,flow
044-release-1.4,2026-12-25,wdb_slice,routed,0.0112,0.000,0.0069,0,0,7514,c4f50e7,sign-off
044-release-1.4,2026-12-25,wdb_top,routed,0.0136,0.000,0.0078,,0,7363,c4f50e7,sign-off
045-spare-cells,2026-12-25,wdb_slice,routed (5 ps setup margin),0.0033,0.000,0.0051,,0,,9324502,flow
045-spare-cells,2026-12-25,wdb_slice,routed (5 ps setup margin),-0.0032,-0.004,,,,,8c49f07,sign-off
045-spare-cells,2026-12-25,wdb_slice,routed,0.0131,0.000,0.0058,,0,,a3681a8,flow
045-spare-cells,2026-12-25,wdb_top,routed,0.0255,0.000,0.0085,,0,,a3681a8,flow
046-eco-rank-run,2026-12-25,wdb_top,ECO routed,0.0255,0.000,0.0086,,0,,d394060,flow
047-release-1.5,2026-12-25,wdb_slice,placed,0.0377,0.000,-0.0020,,,,d394060,flow
047-release-1.5,2026-12-25,wdb_top,placed,0.0140,0.000,-0.0058,,,,d394060,flow
047-release-1.5,2026-12-25,wdb_slice,routed,0.0118,0.000,0.0055,0,0,7687,d394060,sign-off
047-release-1.5,2026-12-25,wdb_top,routed,0.0257,0.000,0.0082,,0,7375,d394060,sign-off
047-release-1.5,2026-12-25,wdb_top,routed (single-width clock rule trial),0.0118,0.000,0.0069,,0,,eaac0a8,sign-off timing
048-release-1.5.1,2026-12-25,wdb_top (ECO),routed,0.0258,0.000,0.0082,,0,7375,d394060,sign-off
049-csr-core-reset,2026-12-26,wdb_top,routed,0.0252,0.000,0.0021,0,0,7337,23162ad,sign-off
050-release-1.6,2026-12-26,wdb_slice,routed,0.0118,0.000,0.0055,0,0,7687,b873f27,sign-off
050-release-1.6,2026-12-26,wdb_top,routed,0.0252,0.000,0.0021,0,0,7337,b873f27,sign-off
051-rank-run-check,2026-12-26,wdb_top,function,,,,,,,0060437,sign-off
051-rank-run-check,2026-12-26,wdb_slice,function,,,,,,,0060437,sign-off
