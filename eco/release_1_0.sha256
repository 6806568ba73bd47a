ad06b69812706f50fc19f4469a710f05ebf1f1e77b577dc016f257110e066db0  constraints/blff_func.sdc
b2b09574aa4fd70a94146be7ea6b54e97b7abfb78b9887a456f1766aecadc251  constraints/blff_shift.sdc
0a8a66d0db125149196e0ebbedc52de9a3ba1d3eebcf9d1e8bc55ca2ca1e4afa  design.json
1ae58ec7fbb43b571911f558149578e275ae080b5abeac88bb3f6a2cce7b6f94  flow/cts.tcl
d1d52d8466728ae524327c8b631db5ad87ef6f3d4f6b5e067b026957fd49c757  flow/finish.tcl
9d4a1fd32a832086aeb6acfad3c2186a25626d1f77fb79b22008bdc0041ff187  flow/floorplan.tcl
c6e675ea29d56c810e22ae82630268d32bfacbb893c6ab8d5bc8d69d72c637bb  flow/gds.py
699f364d9b8e3a5a9764807012c6e6c89a15746ee0381e73c09ea220f256f4b0  flow/pdn.tcl
6029e2dc5b9dc22185c830d2381d34fafdeb714f09d09b4c3dd8d59ae69fbdcd  flow/place.tcl
9e571d89ad1025fdc749b98d15476a474437cf3ef2486008556c15f360506f59  flow/place_global.tcl
979a82e1315ab1f00f51a2468663af40ed2189271484e69e893da83197adb766  flow/route.tcl
78a64e1453c1e3b1d2adbcb0795f975433befc096c52227398ef5751b7633159  flow/route_global.tcl
93be9433a761dfc4ec1832fae1916656d5066797ae6bee6d8e0860b4a6af1dab  flow/scan_stitch.tcl
6f242c1db02fc6ca592e21d7e7c4077d7550604f21b4b30defcdb6e84e48b773  flow/scan_swap.tcl
da7c9cc8e35606f49c0706d7722627c22257432882609fb139aa619e5b9616e4  flow/settings.tcl
4eec23f999217cec451ced9ee87094c515a062778f73e8dda13ae600c74130b2  rtl/blff.sv
60663b8a43fe421c04878310c0dcf5fb9f0532f3efe23db54c0be960d7060d7b  rtl/clock_gate.sv
699af76eceee98644bbd5b260aadc55190b9d245209e2c058423534c65e1c3d7  rtl/clock_mux.sv
43ede91d60e742c8161a47a29fb3da7181a86eabc539752853c1167a3abecd10  rtl/fir_group.sv
705a774112e155f808094f6b7f57b53c8c49d64bc1d57dbdff06fe3e497f2d32  rtl/fir_sum.sv
30c42113093382f44712b42f140639387048a72a2d8d31b034dc9221e023507b  rtl/lane_deskew.sv
00b26c0167eedff2581ae46017b0262029252d68d10f6b61df5465d172b9cfa6  rtl/lane_rx.sv
6e6ba94d2e1118f3c7b035641b1d143e05a0da845561fe2ed5a2197fc1597f56  rtl/mon_pipe.sv
c66d35099c8ca8eb093fd5274f8717cd4b4d78c63945e334db4d712802f1c6dd  rtl/reg_core.sv
f12b066228390eb668d4060db4d309a4152d8215329fac5890d8e00e06439371  rtl/reg_port.sv
e89ba557a530da04143bfb34be36e25433a7eb071c580044797c053644a938d4  rtl/reset_sync.sv
cb85d93d31680222683af0f8e816ebc60420c4c1a4a9c56aa18ab75bea985106  rtl/slice_sum.sv
a174571749996f7e0aa1d316095abf405df876accd481436524984a0b3e76548  rtl/sync_bits.sv
8a355e5cec8a3fa1e7d4b0732ceb33f99bb7e72d04de8ce4da32817cbd2b8b65  rtl/tap_interp.sv
a75b71fb8ac38fb2207305f404e3d3264b444305db58d431ce54673bcdf8bd70  rtl/tap_mem.sv
a1790127638a06ed276382ffd93de5897f9b8bf7dee09ae3370e5389e3825d61  rtl/turn_corr.sv
790ddb7ffe96ce0cdc77275e060c96e9aaaf3387b1501d34b5bea8d2e132b6ec  rtl/turn_mem.sv
4e90b018a6329e46605c164c8bb55aa51eb8182475e2dd118ec597e41149ff31  tools/design.tcl
cdfcf0fa3282a8056376c52cfada0fd6eb3ed906184f5c9b26bbe988c5d4a2a1  tools/flow.mk
66580ec4d082b19f43a4bbbcd0440802ee75c30f384b24573a4f278e9cffcdb9  tools/synth.tcl
