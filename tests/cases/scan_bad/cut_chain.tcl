# Chain 0 cut after its input pad
set block [ord::get_db_block]
set input [[[$block findInst u_pad_fail_data_0] findITerm p2c] getNet]
set cut ""
foreach iterm [$input getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set cut $iterm
        break
    }
}
if {$cut eq ""} {
    error "no scan input on [$input getName]"
}
puts "cut: [[$cut getInst] getName]/SCD from [$input getName]"
$cut disconnect
