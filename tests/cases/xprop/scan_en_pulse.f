+define+XPROP_SCAN_EN_PULSE
