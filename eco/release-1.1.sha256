e86fa5fa76880ad85d1dc1d55c4609960ff9f9ad675b04925831fd7627a8d388  build/parser/flow/results/asap7/parser/eco/6_final.def
977073630ebe2ab0cfaaa583506fab4976a6befbeabdc18a6f141fe405690006  build/parser/flow/results/asap7/parser/eco/6_final.odb
8a1033580f40c457405615746748e10ced311165cde790f9ea42aa6d3f68934d  build/eco/synth/parser.v
