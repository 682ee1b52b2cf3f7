# Cell libraries of the flow's corners, with the register files' typical views in both. The sequential libraries
# come from VIEWS_LIBERTY, where liberty.py leaves copies with the clock gates mended.

proc corner_libraries {corner} {
    set directory $::env(VIEWS_PLATFORM)/lib/NLDM
    set kit [dict get {ss SS ff FF} $corner]
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach name [list AO_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                          OA_${vt}_${kit}_nldm_211120.lib.gz SIMPLE_${vt}_${kit}_nldm_211120.lib.gz] {
            lappend files $directory/asap7sc7p5t_$name
        }
        lappend files $::env(VIEWS_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
    }
    lappend files $directory/fakeregfile_128x64.lib $directory/fakeregfile_64x64.lib
    return $files
}
