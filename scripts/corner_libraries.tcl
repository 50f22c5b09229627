# the libraries of one corner alone, for sessions that write or judge one corner
proc read_corner_libraries {corner} {
    global platform flavours macro_masters vt_name
    set tag [dict get {slow SS typical TT fast FF} $corner]
    define_corners $corner
    foreach flavour $flavours {
        set vt $vt_name($flavour)
        foreach file [list \
            asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
            read_liberty $platform/lib/NLDM/$file
        }
    }
    foreach macro $macro_masters {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}
