# ============================================================================
# dec_top_power.toml : bump feed points, written by flow/dec_top/bumps.tcl
# ============================================================================

[power]
sources.VDD = [["M9", 68.940, 16.885], ["M9", 68.940, 4.840], ["M9", 68.940, 8.885], ["M9", 169.740, 16.885], ["M9", 169.740, 4.840], ["M9", 169.740, 8.885], ["M9", 12.940, 50.885], ["M9", 12.940, 58.885], ["M9", 12.940, 66.885], ["M9", 24.140, 50.885], ["M9", 24.140, 58.885], ["M9", 24.140, 66.885], ["M9", 68.940, 50.885], ["M9", 68.940, 58.885], ["M9", 68.940, 66.885]]
sources.VDD_SW = [["M9", 164.140, 50.885], ["M9", 164.140, 57.040], ["M9", 220.140, 50.885], ["M9", 220.140, 57.040]]
sources.VSS = [["M9", 10.140, 16.885], ["M9", 10.140, 7.640], ["M9", 10.140, 8.885], ["M9", 15.740, 16.885], ["M9", 15.740, 7.640], ["M9", 15.740, 8.885], ["M9", 21.340, 16.885], ["M9", 21.340, 7.640], ["M9", 21.340, 8.885], ["M9", 110.940, 16.885], ["M9", 110.940, 7.640], ["M9", 110.940, 8.885], ["M9", 116.540, 16.885], ["M9", 116.540, 7.640], ["M9", 116.540, 8.885], ["M9", 122.140, 16.885], ["M9", 122.140, 7.640], ["M9", 122.140, 8.885], ["M9", 211.740, 16.885], ["M9", 211.740, 7.640], ["M9", 211.740, 8.885], ["M9", 217.340, 16.885], ["M9", 217.340, 7.640], ["M9", 217.340, 8.885], ["M9", 222.940, 16.885], ["M9", 222.940, 7.640], ["M9", 222.940, 8.885], ["M9", 110.940, 50.885], ["M9", 110.940, 58.885], ["M9", 110.940, 65.440], ["M9", 116.540, 50.885], ["M9", 116.540, 58.885], ["M9", 116.540, 65.440], ["M9", 122.140, 50.885], ["M9", 122.140, 58.885], ["M9", 122.140, 65.440]]
