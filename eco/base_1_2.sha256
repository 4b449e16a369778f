26f969384c51fd1ccfbe989fe7b54b03559ef684236ca695f042970173814f4b  lane/final.v
702fddf32bf3ed239c1ab191d158365f2ce966dcb630fc9762a10f16a9ccfedb  lane/final.def
b25a599dbc6f692eebc80eaa77e5330d25b3dd8a34dd98e5829cce94953f30f5  distributor/final.v
791917c440801ce7b2f7f9b04d3dd60657f0f82d1b3c1262c2b0ecc647ead8bd  distributor/final.def
9e53056206df62c1f9339f915c5f974df0398067d7442d223a62e1b653c169f5  top/final.v
910da3330c5605f3a95cd08f4f2893cd018a25ba5d7bba5d581d6dd20f60a8d6  top/final.def
dac88ea1e730daab4e425ef60569faf4b44118e0aa72877847fd5ca3e4131d4b  top_b0/final.v
47ee062fb7f838a7a825c5b55966d6ff1e3dff1f63ffbd87bd9599c5664c6a7e  top_b0/final.def
3d299ea8cab94aae40b292daf1da3e8df83ca3d969f734cc0cef2c2083cfdb69  lane/views/trb_lane_SS.lib
f530f07bb5bb7616b43bc7c0c12f7dae5024de6ad0d54328f6efa3ceb6ee6e84  lane/views/trb_lane_TT.lib
8308105887eaf28a9ec923d54647a35c79e9303d9fac19c1966d8baec4643c9b  lane/views/trb_lane_FF.lib
afdd1e1d706ea7af8f9b18953232f52d385c0eb0bbf8b321f23867598c946e84  lane/views/trb_lane.lef
9070b2862d90cb637dd7086fb83081e747be885f877c3c64deba2e2d94566946  distributor/views/trb_distributor_SS.lib
b8205cd65c2e0348ad4860440cb6a9c7f8fcc28e5a7865ae8f9ed45c760f8961  distributor/views/trb_distributor_TT.lib
3929287de5c920e49b922fea216111088e338839131360d54a8413db8b55b761  distributor/views/trb_distributor_FF.lib
53307b5528e59dba29833f49fec0f5672fa22e2b87c61c21d77818eae5508549  distributor/views/trb_distributor.lef
