cbdc701af6c72537fd3c4758d16c98022df35cc91976e4c136cd55a0d49c7d8a  build/parser/flow/results/asap7/parser/spares/6_final.def
01107b01e865e3b0edbfca6e1aa3fe075f114173c2f9ab0cc29458b7770806b0  build/parser/flow/results/asap7/parser/spares/6_final.odb
6497fb9c25f7e580ea36a2686605c3f95108404c0277c2506d3ed6b5e4eaa4a7  build/parser/flow/results/asap7/parser/spares/6_final.v
8a1033580f40c457405615746748e10ced311165cde790f9ea42aa6d3f68934d  build/eco/synth/parser.v
a35f6406a635a26943fb6130568a0e9d6fb46b8eacebc79c7beb0dd48ac865c6  build/parse_stage/flow/results/asap7/parse_stage/spares/6_final.def
f0fb3b35ac488f151b51b69d18303180cd57ab6a59339fd3260c5d12eb5ca39c  build/parse_stage/flow/results/asap7/parse_stage/spares/parse_stage.lef
027bdcf0da3571b3c93aa202d45e5a8d1629948a46b87b7c034710706d4d8b6f  build/parse_stage/flow/results/asap7/parse_stage/spares/parse_stage_slow.lib
88ebfaae3c9ddc1fe1f4d58be0a8cdc20f01c9ebac295dae49aa25113a9ba184  build/parse_stage/flow/results/asap7/parse_stage/spares/parse_stage_typ.lib
57066cd48f598f7695821d6bf0b9e1031c7f58805bc2f74109894c37f7421982  build/parse_stage/flow/results/asap7/parse_stage/spares/parse_stage_fast.lib
