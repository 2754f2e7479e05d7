# ============================================================================
# dec_top_power.toml : bump feed points, written by flow/dec_top/bumps.tcl
# ============================================================================

[power]
sources.VDD = [["M9", 27.540, 10.235], ["M9", 27.540, 18.235], ["M9", 27.540, 2.235], ["M9", 127.540, 10.235], ["M9", 127.540, 18.235], ["M9", 127.540, 2.235], ["M9", 227.540, 10.235], ["M9", 227.540, 18.235], ["M9", 227.540, 2.235], ["M9", 77.540, 52.235], ["M9", 77.540, 60.235], ["M9", 77.540, 64.840]]
sources.VDD_SW = [["M9", 171.440, 52.235], ["M9", 171.440, 58.740], ["M9", 221.440, 52.235], ["M9", 221.440, 58.740]]
sources.VSS = [["M9", 68.240, 10.235], ["M9", 68.240, 18.235], ["M9", 68.240, 3.940], ["M9", 80.740, 10.235], ["M9", 80.740, 18.235], ["M9", 80.740, 3.940], ["M9", 168.240, 10.235], ["M9", 168.240, 18.235], ["M9", 168.240, 3.940], ["M9", 180.740, 10.235], ["M9", 180.740, 18.235], ["M9", 180.740, 3.940], ["M9", 18.240, 52.235], ["M9", 18.240, 60.235], ["M9", 18.240, 68.040], ["M9", 30.740, 52.235], ["M9", 30.740, 60.235], ["M9", 30.740, 68.040], ["M9", 118.240, 52.235], ["M9", 118.240, 60.235], ["M9", 118.240, 68.040], ["M9", 130.740, 52.235], ["M9", 130.740, 60.235], ["M9", 130.740, 68.040]]
