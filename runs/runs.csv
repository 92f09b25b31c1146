run,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,cells
cts-buffer-spacing-160,9_cts,1.96,0,-0.10,,,,
cts-buffer-spacing-200,9_cts,2.03,0,-0.06,,,,
cts-buffer-spacing-builder,9_cts,2.05,0,0.03,,,,
sram-clock-advance-buffer-at-pin,9_cts,1.85,0,-0.46,,,,
sram-clock-advance-buffer-at-gate,9_cts,1.62,0,-0.43,,,,
sram-clock-advance-latency-as-skew,9_cts,1.91,0,-0.16,,,,
route-first,final,1.850,0,-0.339,0,0,4074992,66233
route-first-spef,final,1.885,0,0.081,0,0,4070164,65797
signoff-timing-1,signoff,1.886,0,0.055,0,,4070164,65797
signoff-timing-1-port-buffers,final,1.888,0,0.070,0,0,4070418,65964
signoff-full-1,signoff,1.892,0,0.036,0,0,4070418,65956
eco-hold-trial,14_eco,1.889,0,0.130,0,0,4077841,66978
rtl-reset-gates,final,1.903,0,0.067,0,0,4072826,66071
signoff-full-2,signoff,1.921,0,0.055,0,0,4072826,66063
signoff-full-3,signoff,1.921,0,0.055,0,0,4072826,66063
signoff-clean-1,signoff,1.921,0,0.055,0,0,4072826,66063
idle-state,final,1.857,0,0.060,0,0,4072898,66184
port-registers,final,1.903,0,0.052,0,0,4074105,66259
signoff-timing-2,signoff,1.926,0,0.051,0,,4074105,66259
signoff-layout-2,signoff,1.926,0,0.051,0,0,4074105,66259
release-1,signoff,1.926,0,0.051,0,0,4074105,66251
reset-tree,final,1.892,0,0.073,,0,4084901,66283
signoff-timing-3,signoff,1.901,0,0.048,0,,,
eco1-edit,final,1.892,0,0.073,,0,4085418,66321
eco1-record,signoff,1.901,0,0.049,0,0,4085418,66313
release-2,signoff,1.901,0,0.048,0,0,4084901,66275
release-2-eco1,signoff,1.901,0,0.049,0,0,4085418,66313
layout-12,final,1.888,0,0.061,,0,4094288,66748
full12,signoff,1.907,0,0.055,0,0,4094288,66740
release-3,signoff,1.907,0,0.055,0,0,4094288,66740
release-4-read,signoff,1.907,0,0.055,0,0,4094288,66740
release-4,signoff,1.907,0,0.055,0,0,4094288,66740
grade-100-place,8_detail_place,-0.395,-64.430,-0.604,,,,
grade-100-cts-unit-gate,9_cts,0.04,0,-0.18,,,,
grade-100-cts-capture-later,9_cts,0.52,0,-0.24,,,,
grade-100-cts-branch-0.5,9_cts,-0.00,-0.00,-0.22,,,,
grade-100-cts-branch-1.0,9_cts,0.51,0,-0.07,,,,
grade-100-cts-branch-1.2,9_cts,0.68,0,-0.08,,,,
grade-100-layout,final,0.572,0,0.101,0,0,4091197,66867
grade-100-timing,signoff,0.637,0,0.063,,,,
grade-100-signoff,signoff,0.637,0,0.063,0,0,4091197,66867
release-5-85,signoff,1.907,0,0.055,0,0,4094288,66740
release-5-100,signoff,0.637,0,0.063,0,0,4091197,66867
area-2-85,signoff,2.297,0,0.067,0,0,3911903,50586
area-2-100,signoff,0.599,0,0.077,0,0,3910833,50424
release-6-85,signoff,2.297,0,0.067,0,0,3911903,50586
release-6-100,signoff,0.599,0,0.077,0,0,3910833,50424
release-7-85,signoff,2.313,0,0.067,0,0,3915490,50777
release-7-100,signoff,0.631,0,0.042,0,0,3911812,50535
