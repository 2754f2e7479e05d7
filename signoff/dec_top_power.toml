# ============================================================================
# dec_top_power.toml : bump feed points, written by flow/dec_top/bumps.tcl
# ============================================================================

[power]
sources.VDD = [["M9", 68.940, 10.235], ["M9", 68.940, 18.235], ["M9", 68.940, 2.235], ["M9", 80.140, 10.235], ["M9", 80.140, 18.235], ["M9", 80.140, 2.235], ["M9", 169.740, 10.235], ["M9", 169.740, 18.235], ["M9", 169.740, 2.235], ["M9", 180.940, 10.235], ["M9", 180.940, 18.235], ["M9", 180.940, 2.235], ["M9", 24.140, 52.235], ["M9", 24.140, 60.235], ["M9", 24.140, 68.235], ["M9", 68.940, 52.235], ["M9", 68.940, 60.235], ["M9", 68.940, 68.235], ["M9", 80.140, 52.235], ["M9", 80.140, 60.235], ["M9", 80.140, 68.235]]
sources.VDD_SW = [["M9", 175.340, 52.235], ["M9", 175.340, 60.235], ["M9", 175.340, 65.340], ["M9", 220.140, 52.235], ["M9", 220.140, 60.235], ["M9", 220.140, 65.340], ["M9", 231.340, 52.235], ["M9", 231.340, 60.235], ["M9", 231.340, 65.340]]
sources.VSS = [["M9", 15.740, 10.235], ["M9", 15.740, 18.235], ["M9", 15.740, 4.740], ["M9", 21.340, 10.235], ["M9", 21.340, 18.235], ["M9", 21.340, 4.740], ["M9", 26.940, 10.235], ["M9", 26.940, 18.235], ["M9", 26.940, 4.740], ["M9", 116.540, 10.235], ["M9", 116.540, 18.235], ["M9", 116.540, 4.740], ["M9", 122.140, 10.235], ["M9", 122.140, 18.235], ["M9", 122.140, 4.740], ["M9", 127.740, 10.235], ["M9", 127.740, 18.235], ["M9", 127.740, 4.740], ["M9", 217.340, 10.235], ["M9", 217.340, 18.235], ["M9", 217.340, 4.740], ["M9", 222.940, 10.235], ["M9", 222.940, 18.235], ["M9", 222.940, 4.740], ["M9", 228.540, 10.235], ["M9", 228.540, 18.235], ["M9", 228.540, 4.740], ["M9", 116.540, 52.235], ["M9", 116.540, 60.235], ["M9", 116.540, 68.140], ["M9", 122.140, 52.235], ["M9", 122.140, 60.235], ["M9", 122.140, 68.140], ["M9", 127.740, 52.235], ["M9", 127.740, 60.235], ["M9", 127.740, 68.140]]
