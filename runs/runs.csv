run,date,level,stage reached,WNS,TNS,hold,overflow,DRC count,area,commit
001-slice-place,2026-12-23,wdb_slice,placed,-0.133,-10.699,-0.010,,,9315,3d1344d
002-slice-place-repair,2026-12-23,wdb_slice,placed,0.021,0.000,-0.010,,,9240,c235829
003-top-place-trial,2026-12-23,wdb_top,placed,-0.323,-18.210,-0.0013,,,63545,c235829
004-top-place,2026-12-23,wdb_top,placed,-0.253,-13.088,-0.0004,,,63682,384561d
006-top-route,2026-12-23,wdb_top,routed,0.0197,0.000,0.0039,0,0,,ab476da
007-macro-grid,2026-12-23,wdb_slice,routed,0.0068,0.000,0.0073,0,0,7641,cb94349
007-macro-grid,2026-12-23,wdb_top,routed,0.0211,0.000,0.0020,0,0,7154,cb94349
008-power-grid,2026-12-23,wdb_slice,routed,0.0074,0.000,0.0062,0,0,7585,e314d88
008-power-grid,2026-12-23,wdb_top,routed,0.0158,0.000,-0.0002,0,0,,e314d88
010-first-full-pass,2026-12-23,wdb_slice,placed,0.0194,0.000,-0.0102,,,9220,6a33418
010-first-full-pass,2026-12-23,wdb_top,placed,-0.0060,-0.006,-0.0006,,,64142,6a33418
010-first-full-pass,2026-12-23,wdb_slice,routed,0.0064,0.000,0.0060,0,0,7682,6a33418
010-first-full-pass,2026-12-23,wdb_top,routed,0.0158,0.000,0.0009,0,0,7335,6a33418
011-drain-trace,2026-12-24,wdb_top,placed,-0.0060,-0.006,-0.0006,,,64142,cf02742
012-drain-reclaim,2026-12-24,wdb_top,placed,-0.0067,-0.011,-0.0006,,,64152,25571c1
013-drain-act-order,2026-12-24,wdb_top,placed,-0.0073,-0.011,0.0030,,,64109,13789cb
014-drain-fullest-slice,2026-12-24,wdb_top,placed,0.0020,0.000,0.0019,,,64125,704e821
015-top-input-hold,2026-12-24,wdb_top,routed,0.0243,0.000,0.0035,0,0,,f3f3d92
019-top-mutants,2026-12-24,wdb_top,function,,,,,,,227b966
021-flat-timing,2026-12-24,flat,routed,0.0338,0.000,0.0043,,,,f8cafee
022-idle-power,2026-12-24,wdb_top,routed,,,,,,,2481c37
023-release-1.0,2026-12-24,wdb_slice,routed,0.0074,0.000,0.0062,0,0,7585,8a912d6
023-release-1.0,2026-12-24,wdb_top,routed,0.0171,0.000,0.0082,0,0,7315,8a912d6
