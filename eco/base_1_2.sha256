26f969384c51fd1ccfbe989fe7b54b03559ef684236ca695f042970173814f4b  lane/final.v
702fddf32bf3ed239c1ab191d158365f2ce966dcb630fc9762a10f16a9ccfedb  lane/final.def
b25a599dbc6f692eebc80eaa77e5330d25b3dd8a34dd98e5829cce94953f30f5  distributor/final.v
791917c440801ce7b2f7f9b04d3dd60657f0f82d1b3c1262c2b0ecc647ead8bd  distributor/final.def
9e53056206df62c1f9339f915c5f974df0398067d7442d223a62e1b653c169f5  top/final.v
910da3330c5605f3a95cd08f4f2893cd018a25ba5d7bba5d581d6dd20f60a8d6  top/final.def
dac88ea1e730daab4e425ef60569faf4b44118e0aa72877847fd5ca3e4131d4b  top_b0/final.v
47ee062fb7f838a7a825c5b55966d6ff1e3dff1f63ffbd87bd9599c5664c6a7e  top_b0/final.def
