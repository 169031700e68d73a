d8dbe0c2c077708d5345941f4a8ecb309c99994dcc7a7532753f838aab4ad1e5  build/parser/flow/results/asap7/parser/metal/6_final.def
26916f79be4c332b7030b995be87db5a989860e7a2a2933f0db5bc8e4da0a40b  build/parser/flow/results/asap7/parser/metal/6_final.odb
a742c2c2cd1bc3840c2bb4327515f7e59f80161b3cb2d94eba248e4cab212e7c  build/parser/flow/results/asap7/parser/metal/6_final.v
ba3e1cca100d91d8a2ccfb38ce9897749b8110e17931477e2683793f85df3917  build/metal/synth/parser.v
