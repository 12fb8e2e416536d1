set lib /opt/orfs/flow/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach f [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
               SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] { read_liberty $lib/asap7sc7p5t_$f }
}
foreach m {fakeram_256x64 fakeram_256x128 fakeram7_128x64} { read_liberty $lib/$m.lib }
read_db $::env(IN_ODB)
source $::env(POST_EXTRA)
write_db $::env(OUT_ODB)
