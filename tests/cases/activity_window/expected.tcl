# scripts/saif_activity.py: WINDOW less START, 12000 to 52000 ps
set "::so::activity(clk)" {2e+08 0.5}
set "::so::activity(count\[0\])" {1e+08 0.5}
set "::so::activity(count\[1\])" {5e+07 0.5}
set "::so::activity(q\[0\])" {1e+08 0.5}
set "::so::activity(q\[1\])" {5e+07 0.5}
set "::so::activity(u_cell\[0\].x.A)" {1e+08 0.5}
set "::so::activity(u_cell\[0\].x.Y)" {1e+08 0.5}
