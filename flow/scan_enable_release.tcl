# Scan enable back to repair after placement
unset_dont_touch [get_nets scan_en_i]
