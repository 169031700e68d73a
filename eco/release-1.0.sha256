ba74a1a8f6517e71a23957104f99bc2a29809b6c9e9d07ee894e56e326ee33bd  build/parse_stage/flow/results/asap7/parse_stage/base/6_final.def
f0fb3b35ac488f151b51b69d18303180cd57ab6a59339fd3260c5d12eb5ca39c  build/parse_stage/flow/results/asap7/parse_stage/base/parse_stage.lef
ee4fdb5e1e14ce7c479728417e2506ffb5f318ef9ef6eb0c9cd2b4ccd4a3a27d  build/parse_stage/flow/results/asap7/parse_stage/base/parse_stage_slow.lib
c343e5e41d169cbf0dad5eb8b71d4b87d5ab48fd745424f374bad3b9425f48b3  build/parse_stage/flow/results/asap7/parse_stage/base/parse_stage_typ.lib
788171adf4451057501d08abda6d6e259a1f96b09dd1df91784ed70656cd9f6d  build/parse_stage/flow/results/asap7/parse_stage/base/parse_stage_fast.lib
fc1c8d334157dfbd1f8a320b9c832bb98073b8d0b0bd461d7abcd61454a85387  build/parser/synth/parser.v
9ee62177479c57102f99474d3a8ca9e06e1ca4584d398cd03994bc323886f9b6  build/parser/flow/results/asap7/parser/base/6_final.def
b6359d1c0b19951afde30c3387dd4f63143bccab2f168b547d015e4156ff0730  build/parser/flow/results/asap7/parser/base/6_final.odb
