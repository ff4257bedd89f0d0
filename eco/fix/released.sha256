# Final databases and GDS of release 1.2 (commit 214888c), from a clean make signoff --release (run rel12).
# Databases are hashed byte for byte; GDS streams with the dates of BGNLIB and BGNSTR set to zero
# (eco/fix/gds_sha256.py), since each write stamps the time.
494a9d9eeec669f3605f4164bb82b00eec7aaa3b229b884b7b81934c2fce9a62  build/demura/final.odb
02ce78131c05ef55dd281457159b9656b6653edbcb33d0e89bae27c4f88df398  build/demura/final.gds
d74f63b045802376900073a0fd3e94c94fb0d9c70de47ae627deee79c295224a  build/demura_eco/final.odb
60b29bd524ecd272e2eace40a6e4bf370d5509f8c0bbf1afcf208139c94f6a2c  build/demura_eco/final.gds
