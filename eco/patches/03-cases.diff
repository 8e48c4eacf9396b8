diff --git a/tests/cases/eps/count.hex b/tests/cases/eps/count.hex
new file mode 100644
index 0000000..0fa3e0c
--- /dev/null
+++ b/tests/cases/eps/count.hex
@@ -0,0 +1,2 @@
+377
+33
diff --git a/tests/cases/eps/in.hex b/tests/cases/eps/in.hex
new file mode 100644
index 0000000..b35fd87
--- /dev/null
+++ b/tests/cases/eps/in.hex
@@ -0,0 +1,887 @@
+10000000000000000000400013e000000
+011590a780672e7e5f2ad1cd11724fb19
+01a240dd016871aaa19f619f50d8108ea
+0e4d2191cff0f0f83fc14129be269e191
+011caf6881e35f30814aaea01e11a0ada
+00f0c00cff3731d4b0cd61de4f4791cc3
+01e64ee111e7c152d11aafed0f23c1d1e
+00368050e0d04176419cd174017eee7d5
+0069f0f51f7e205e5e65b1a2e1a74e5b3
+0e4a4fde3ecf11832124ee7b7fe9c0573
+0eee10cd2e90ce99f1cedfa64e8a8fc17
+0e5aa069a11a2034d07b7ebd5f851e116
+0ec9501def4cf13b7106d0ed81af4e47a
+0eb56f0a6f177187c05ebeec205ffe0e1
+0ee790f0a12c4e35a0acb0a2c10a8f581
+0ebf70704e135ee93e569e41c0df40616
+005c9f0fe074b08d90281f14d11a104d3
+0e1aae97f0dca1c81f4eef296087eef2b
+0194af11ee89de7dbe42a1887f853e6a5
+0047e1c70069c03a6122fe18d0669f47d
+00389183b00a5e39107b303161270e53a
+0fa2ef22b0a7c1629f620e332044ffaa0
+00c1112670f870844ff0c121e09a8e4f7
+0f570f36518cb119311a3f531e3370c66
+0e8d1103cffedf4891595e3170e8f1d7b
+0ee69ea2ef4381e55152b09880e780937
+0ecfa1640e1b018a50103048010abff3e
+00111117603b10029051a1110ee5515cd
+0044ee5f80006e767f9460902f611e11a
+00f8d104a1ee304880d77107f0411041a
+01c4b1285e8910b391dd10d1eff69019f
+006cde27d15d2eea5fef6175a000ff3df
+0094d183c035a0930f7cfea57141afd77
+100000000000000000004000180000000
+0e9120466ea7808c2107e0d6eef840236
+0e2f00dbcfe78ea55135ffbaef1991741
+0f4811b03e48e080c03f904a4ed1c1af7
+0f7e6107ce9d0e8370bd81c59edf80115
+0e93ff121fa00ffde1918f265fcd7f1bf
+0e890eafb043b11c6f7f7093cfb1819c3
+01be5ee18fa62074409a1f04efb251029
+0f9bdef69f5940857174ffe50f77b1086
+0181df8891afced12026decaa0ccff090
+0124c1f030913f715f4f20e04f289e977
+0e9b20f58f6e718261963112ee7be19c5
+0e819ef47f0be0cbd12a7f73ef1551193
+000ab13b6f454050019cdee2006120937
+0ff41158216ba052e1ba618e0f90d07c9
+004050b4bfadaf64feeaffb241df3ee34
+01b66e8eefadff9610cc0067f10df166d
+013f7e0e4fd28033f15f4ea001e1de421
+012dcfdade57ae96feb8d1d99f16a144b
+0f136f4d00db9000af356f0971dc0e10d
+01239f6b70121ed9aeb3a1e2e1106efb2
+0fa220c770bc309b40adc0cde1d5cf395
+00f84e248e5c20c1313250dadeb5c0b82
+0020d130cea03fd11e3fc0429f41bf3bf
+012a800c7f4f01021e8f8ec83f4900730
+01eb6fc36f7d1090ffdcdebfb0e320750
+000771b5d1519eaf90aee027a00a9e32a
+0107101b41513e7ccfc9ef6ff07d419c7
+0f69e0b68ef9ce85d149a0736fcc40855
+0e21ee5bb1ad3073be8c8e1b00ac6faa3
+0f3ed1ed118750d9ef2cbeca11ae6e766
+002801230fc0c078802101cf81195fe63
+0efdd1e76f3b9ee931900efba1ef4048b
+10000000000000000000400013e800000
+009e1fd9de60decc3e85ff6711b1cf20f
+0e7210faf091e049ae1361798ec8515a6
+0fd1010601c9ee4930e90e636ef5004ea
+0ed00fbac0046ffcee447e1b8fe281119
+017020ef5f287e8c0e74d1846027c1dfe
+0e79aee680a29ff1b12f7e5f2f5ab1b8d
+0ececfdb8feb5fba3014bf489fd4c02a8
+0fa54fe4005650be40f84fdeaf3b50784
+003a0f869ff981f33fd0ef739fd2501fd
+0e578118606f21715e1deec091919fed8
+000690a2d080ee2711c6ef4e1e6431429
+0183de44f176ef4c9016cf35a12c6f441
+0ed1008d0f8fe0f5ce47be9f31e1e12c8
+0e9a11ebef6d3e70a07a7ee4f0c9deb3a
+0ff0df2d810060500e7bfe23e00bcf17e
+00032f42cf09ef0a81042f203e66b1976
+003d2e975ed8b13faf892f2140d4b0646
+0fabd07c7ecfde3f416b6ff200eccfb2a
+018830b99e291187be72a1c640d5ce6e9
+00c1a11ce145c090a15de09eaf767e646
+0ee8cfd37fd960bafedfae8c61ded06b4
+0ec60f876f5f6fd84f20ef65debe7f067
+0ea7000b50073f680182d0692020ae91e
+0e52ff13ef56c1a20100ce402e9a41ca0
+0e4acebd805e10ae71c77fcd715150a59
+0e5e2e3a70f44e9890c86ef7fefad1bf2
+007dcf32f1f1a0848e8aff0ff1d7df3a0
+0e71be4ee133a0f941347f217fe2a101e
+0153715fc1ad6f7191b72e1b6ec11e21c
+00447e9f4f260ee1d02aff0bee0d106ac
+0f1d8f32be79b0841103bf12ae7c51dd3
+0f0a2188ff5cb1aaa182d12a8ef1aee0c
+1000000000000000000040001be800000
+008fc0d52022fef0efb46e7a9f52812ab
+0fe61e8de0b8f0a690c3d036df8bdecf9
+0fbadfb14fd23eb4012d30bc6ef7af593
+01a45f4a10ee100a615f3f95cfc75eef1
+0f459e2defafc0caef2e4f46ae6650910
+018961d32ec0303a8e35fed8c16bb09a8
+019e30657fe40e4821e471c56e7491e85
+00f780bfdf285045608c608f30db4fefa
+0fa85f87bf3981958e39bee0fefa50948
+00be0177d01951c6afc64f83ae499e98a
+0e346ea4a1236ef3be321fb9507661abe
+0e96e0729fbce1d39e4bf166bff7e03fe
+0e6b602e6f01f049d18e5112e17620aca
+0f1cb1e8d0a020e1506d4e22e05d4e5de
+01c3df668f2dbe4bbe55bff6b16b1042e
+0f14a12980e371a4def380e40ecbbfcd1
+0135e1561f3cbf379e474ff6f0ec30cda
+0e7b6ef2a12c70e1902210a0c08abf056
+0f052e74cea140d5fef610265ed9efd08
+0ee71196c14bc1c97f7d7ff2e0bf4ecf7
+00a750c30f836fd3b124911a1fc4e16d2
+0120eeda3e53a1dc911901ed10c1de36f
+00c14f5a2e953ec49e3faef60efdae48a
+0f2e2ead5065ce69f0b481b1ceb8bedfe
+0ffe6ff0412b30a29e7a01b851d3b0030
+011fbfcbbfe4ee3c61393eb950342f45d
+0edde075d17acf4e2f7e208cae84cee24
+00ee8ef85f976115c0b7a18b516490d35
+0ff32e9b808d6197df4a11620f7de045e
+0f17ee202fdc8078ef75b063ded7f1584
+0e239192f1533e7f4f1d7ea99f0721a86
+0eb1c05cb15700f3ef948195907440314
+100000000000000000004000100000000
+00af912610c1bf4b318e01f24e8091128
+00ea8f338f17ae4480a2d14c607bff282
+0f87d1af8fa4b0426f588e391e64a0a64
+00bc708210524161ae1a6f03ee2c6193f
+0f7ece838eded15fdfcece13400fb02d2
+00ebe085ef97a142d16c8e3730db7f6a9
+0109b10b4ff9b0c79ef89eefce15b018f
+0133409c0e77c1587f512f0d9156405c2
+01be5e4bce9e6eb0d0d95e10c0e2603b0
+0f8ece1bff77015b40b3ff88d119aee0b
+0186301f0e260080b0465f8060dd5f0a9
+0e11d117014091e4ff16415fefd9b0dcf
+010a8084ef40b1371efd7123c0b980eba
+01628130e103bffbd1adf13f5fce3040d
+0fe53fb170a57f5220179107c190d0804
+0f814f31be1fc1431f3371dfdff440e4b
+012f200b014700f1f03f6e7781d291127
+011a9e4b4ef19f785ec68ee5c0b5be275
+0e61ce14ff8a2e5761eaffe3017e2e0c8
+0eaed1e74fce009300699eb5c1aefefdc
+00dbef1f211d0e8a5ee34ed3fe9d51df5
+0e901f21e185b02521923eb6cfe4cf25b
+009b21b16114414c8f9c005a01480f894
+0e7dbf8071be3e34bed87f034e3271a6a
+0f014f9571b8e06d408bd172303e9e94b
+01618fdfef6aae837ee39073e08790d19
+0feacf24e17481e6412001bf8f0c9154b
+01dbffcf5f97bf9b517d9141ef9ab1ee4
+0f60c0c7b00ceed200167edf0ee4a0c4e
+0f26ff967eef30995f52c084aec32137d
+01af8074ef5f1fb5106a9f356e4070cf3
+0e190ff2bfe3df0edf0391acef1eb13a6
+10000000000000000000300007f800000
+0e4a70a3ce5c609e1eab0f9e8f61af166
+0141fe5b2f655fc1be5810fb1f3621f35
+000650767f9f3095ce989fc54ec76fccb
+0e7c6eb1518e103b4ffe7f78d141508ab
+0f242061306071e8517320446e2f0fedb
+0fea2e9c1fa2df769e39d12fb11b517e0
+0103607c8f73cfa66ff7a064eeb8bfd96
+0e0f50f07e9901783127c03d00050ff3d
+0e49c0255fa92f46904470276f4f11c84
+0fea81d371cf0f17ae635062aed32072a
+0e751faa6e2431d820cd2ea420a6416f5
+0f0c306adf0470991f8bdf3d0096ee970
+0f4b611efee5d01b8f4400146e4e60509
+0f60d1da10b09039209ddf229eef61716
+0fb8d15da05af0d96fdac167afddb06d0
+00274fcfb14bc069e1402155ef698efdd
+00d9e016b145ce25b119ef82d10d0e72f
+00acffc5614501d79fa3d13dbf39a0164
+0f88ffaea0618fd300ffee2200ea11efe
+0feff0f2b0c0113b41614f53b0fc500af
+0f7430e520cac06c0eb161b16f1760d5d
+0fff1f335f923e31d168513edf9411b88
+0040e09bf174701431166f6b2fc83fc35
+0fe6a1a29f3b615fc0f9210eb07a0e2d8
+100000000000000000004000100000123
+0f364178ce2b3edf0e3a005ff10d11ccd
+0f22e063be458fd57e8b20e4ff8c0fa0b
+00a56e6e2fa11ec6cec4ce96209af0a1b
+0111a19a510e91997f3a8ff3401fb1b98
+0f3df12821174104d1a750063ed0415a6
+00788e6bde96bf49cf0db1c7c07eb1188
+01dca1520f783086e148afc58f137f66f
+01b310a77fdbb0ae0f3f9ec85f9fd171e
+0028aeccdfc40f878fc1d1215ece3f863
+0ffbef47ffd8803430b09ffab0b11fa2a
+0e8bcfc520a1efd6f0d5eefb819bb09c6
+0fe7d14360376feb216161ea7ff31f6e4
+0f01f0b66f9e30eb8eb08eca40989f0eb
+0f462f82a188cfb3319fce97317a600e9
+0e9f5f88ee6bb0df0e776e95819d80da5
+019da08dded1618eafa5dea85ff830ef8
+00258196bee72e6cd1ae51c6aed55e862
+0ffc00714f0cfff83e9c9eda71f3a14fe
+00d5fe1d00221f04f07a1e9baf3eafb01
+008deeac41b54e3491753e6a51c6e1afb
+0e896fa4d17d1e734ec66165ee550e3df
+01e8cf680ec310c40052efa76effd0972
+0e242e5a21d9ee55805df0f3ee118fa48
+01bcae53ee908f8dbead111bcf0220fd9
+0eba6f8f40ea1fe4afba6ff6810b0e58c
+0090f0f85f80fe1f2020fec721cc51156
+016f4e4460bcef71c079a149f0fe9069e
+012ef0fc803f8f6a41a9d1a5a067df4a3
+0141c0990f4dae2d10559026703cce29c
+018311e4600331841ffbbfc92013a1133
+0eae10184fe83ec3c129617f0017f1b9f
+0e2f509781e92e100106cff8b07480a7f
+1000000000000000000060002ff800000
+0033ce3bae744f916f7460b821d6cfe91
+0f922eb281679f238f46603d002a6e151
+00b5e12ba1bfde889e8a3f772ffecea3c
+0f04d0c14046e071b1ca103c2ee76f35a
+018ed139aecfbe94d1a9002e0ee561b80
+00e031276034df907f6d0e9a818cc1311
+0ec4deb4bf0c018d71c88e0df04730158
+01a7afc4e01520f8607c8137bf18d04d9
+0e3e1079d113506fc17cfea751ec4efe3
+009e9ec8402a8fd0cf958ee62fca716f6
+009ad0bdbe782130cfcb8e37fe294f50d
+0e814ea97107b09c21549f20ff930f7c4
+018d905190c79023910a3f135e349ee23
+005e8fada08c106b20e500daee9d71e40
+0fd18ec7602410235ef6f0a3fef18f512
+0f37ce8bce89c1994efb9f1c71a36e840
+0fe930a6c0eee09c80ecaeaebf80c0c6d
+0fed7f323079809eb01360ca5f84911cf
+00a5ded98ee6ee9a6f77e10981760e7d6
+0ec691c30e3bc0d6efe4816ed0a4e05e5
+0ed400e481856e2ba067510b9fa02f170
+0f2b5fe0306d7f950e1eb143ae8370996
+0f62800b9ece3e667e8bbe5d61a64ee0c
+0003c12030c411c22e7690fde11afef0d
+01b76e8e2f195f7b013d6efad08661e51
+01bef07b416cfe2a11d93f161137c0ac5
+0152b03d41ba81b99fe4c0f490a381cd2
+01f34e907edfbfedb002316d4fe4be383
+01624fdacf056125bf3beefbef1ddee3f
+00edb05f307ceed83126f0df9eb0c0027
+0f8c509b117611d3af1150643ef060092
+0f34911c0126a179814c5fbecf5b30e05
+0e8c50b70ee68027b00b608d8076e1999
+0e80cef44f482f76013dfefcd0ae1faef
+0ebaa12f0e9ae0fe1e4c3064a19d00753
+000f51652fe49f86de239e7691bc81ac9
+007c5ede4ff9b0d99ef080fbaff9a0ae2
+0ee41e9fb0914f77b0cccec4b096ae624
+00851ee390e070a44e7e5fd8ee29df16e
+0f83af3cdef4200aef767f7e2fd4d1151
+01d2f024fefda0731ff6d155810fcf8a5
+0effaf1b607a3e7d3f1e403b7ef960c46
+0faa010c1eccefe880e15f47f1b1210be
+014e5f66ce6f0fb041f10189c1361fa41
+0f743136c1613e1f5e741fae4f9dbe163
+0f2960f7cf1cf1a580f2608ae0774ee1b
+013280546e31df7c80f71f65b1d60e335
+0f8ebe76b01420bb91bd3159f181f083d
+10000000000000000000400013d000000
+0f56ce753f314f18b14f80bb4f2d805b5
+0ef9befb1051d136315fbe9e80d610d9c
+0f04dfb99e1f2fa4cf43c12faed50098f
+0f4b70b6ee519ed22f955ef6610a3ea43
+0f869fc7cff33e87d13b8f015063c157c
+0e6bceb09e612e94a0f490b240c781ace
+0ed2f03741ee807ed1b2f14c012391109
+0e78d09fee5b3f636f4091e6eef08116a
+017961847fcdbfed8fa4de7bb142c10c3
+01636078ff833e261f26df8d605461494
+0f22a0e190cf113afe979fead0c54fa58
+0f06a1c70f304e1ba0f9b1783e4430a54
+0f1ecf625f7de0e71e5c50661f850ec3a
+011d4f7c5eb12fef6f8f2088a01c90f3c
+01a61f44ceee6f8ba13d1edbe0b45f1b9
+0eaddfcbbfe8c17d2004ae22c148df226
+01151fb8b0851fa4b08d504b2e1fbfe61
+01219e7aa147b0bb0ed430e6ee7461b97
+0eed216860d89ec47fc3e1727f935130e
+00a52fd67039f151913f2e37b0b091987
+0e3a2e54fe6bff64bf554e577e9641094
+01b4f18dae384ea2be294fc461d32e60f
+01b8ee3ad0c8f141f01cbf70bfc9bef13
+0e175191c171c04d71ec2037d0019fc0f
+0047615df0790e7e20715e82a05771908
+0167bfa150ddbf71511fe08f41ac510d8
+0ec9febd5efecf848f2b2fb2ee962eaa0
+00d3817c304cde81b18111a58f4d50d9f
+01375f132e367197e1dbbed3fe1960913
+0e782e69ffd9ff3b1fdcee618e4950d58
+0019a14261f0105e7052b13c1f7710b19
+00a931045e929f42b09e6fa9e05dff8f3
+10000000000000000000400017fc12345
+00d63ed37fa7b0d73e74211cafb1e1970
+0194a0414f28bfa0e03d91d5aec49e67d
+0f2cf06611903ef010e9bff39ef3f13ae
+0f175f3170129edb3ec9007d911ebf11e
+00b630753f77c16ea1c181c84e962140c
+016ec108717d1eb90037f0a1816440645
+0062e0b59f806144614cd0dea0c5ce15a
+00c140dd9ee96f811f8da07241c4fe56c
+002c9fe4de34d1e9711c5025fe207161d
+00804fa5eef74e3a509b1eeaee4d41e33
+01014e38de79908c207f7ea3f1812e423
+00ef7f321e89b11f9f97ce8021029120c
+0facb045e15c6e2c50045eb96fcaa1e3e
+0188ffb7505531f2619a9eceff3effcc6
+0fe380cd5f9ffe33718e8179b0872e9a4
+00699f57ce1911030fad71a91ef1b0eca
+0027b0a26fb8b050317cfec4af120160b
+015661408fbe1ec441cb708ece6cae2e4
+0fc2913b6f349092ded16055e006d05a6
+006ceed52f510f7bbe9ac17b004dcf4e4
+018afea25ebc00843eeb00743e78c1b76
+01144f3bb091b05fd04780d25147601fe
+0170410130bd1039104060ca61022e1ee
+0f452138ae419156fe72f189ce40c1b3b
+0e6bb16dbfa42e327e4fdf364f540ed36
+0003e162d07a3134bf4e00f08fbf6132e
+0e460ee170c12ef59eddd01420457e132
+01f16ed310c19fab3edd7e573f7a81442
+0148fe2e71387faf00b7501fd19ce0ef6
+0fd6ae21315d51d62ec22190a1680fc42
+0f278f15d1204e9f901fc1dc507210e6f
+008e710afe4cd1138f0e206cffcb20760
+10000000000000000000400013d800000
+0137709fa1ed8e5f418790c57f9ecee6e
+0f2fc0f371891fc2ae4d601360116f3e4
+01572e5c51e0e1092f8e205f3f8d2eb1e
+0e5361845fe790e670068f5ecf7020aa3
+0007ef32ef8b6f1b508aded74e151f5a8
+008c9191ce2c716f2e309030c17edfad4
+0fd0f043e05cde0dc15d218ab0f4a1b5a
+00fccebe5f92d123a0b0e07bafb161adb
+0f5aafd20ead0ee8af9dff470f4a70f2e
+012bbe41eedc8ffff0248e148f643075d
+0f19fea06f1c715f51651fdb6034bea4d
+0f5c9179a0fa01b7df6a50f271b911558
+00493fad109b3ef81f8eaea21e9d3e49a
+017b2f5d50b20fff3f9701b311988f271
+0fb940e65fed00b65111ae819fcdf0385
+0e4dfeadb0d48fc250f5be52eee4a1e5c
+0e3a4f1f71349f4f214aff406189d1cbe
+0fb04ee28f8c4ffe41bd90ad4004debcb
+0ef7800390f55fcfce79ee4dfea21ef7e
+0f3abf273f978f6ab0242eba3fba2e0c9
+0fd5dec8bfd9812cbe8220698e1cfee74
+009a5146b1df2f063e2df08fdf4c7e96a
+00d54ee4311ca1a450bf400cff50efea3
+0fcee0616f823e52b0496fab5fe1fe895
+00920132fe73b147e12f9f6ddec6a0796
+00223f2b4fda319cdf416187a095fee6d
+0199ff9561b4be985e6b31389ec8afa36
+0e967f0d1e66f0fd9e5431730ecdbeed8
+0ead21bbffb0a1020e1551121f2c5f72e
+0055cee95093beb8bf95213bf1cf7e8d4
+0065a166b1d85f38f0e790266000a0c09
+0ff9d0a50f553f1a201dd1b4ded9f11b7
+1000000000000000000090007807fffff
+0f9fa04cfe364f5a7020c0865f955f378
+0e846fcd2e43be3bf04c7e377eff2e4f5
+0f8be085e19e5f30710cd0a23f2b6ff5a
+0f0600113117208fbee3408620894ebc3
+00d86e40dfadbffee138ef2370d72e649
+0eb210f2ef1c81a0b197c08d8f243fd58
+0f5301929fd471eecfa89ffcaeec90900
+01efd11580e220420edb7ea721dea0883
+01633fb1f138aeae31e5aed200c351e6a
+014e6163eee1bf309ff8a0a6217a8fbb7
+01dc10a350f9c0f4a073f04e715a5fb1b
+0f0bb0773f4d706cc0fcffa2510f21b1f
+01008f316ff74e602111b097ff6dbeb10
+0047c1b78ea6f0ef1e32efc6e1095ef36
+002f6f2db0667fc0fff8a000d1b800014
+00e1713f1edc300571036e7bb089f16d5
+0e5b3fc73f6dcff36ff7cf7e5e9cf0f58
+0fadb1d8afc39f336048fed84fa70e680
+0f47af30c0234fcc2019b09da0bb00f61
+0ffa1e317fb0ff43a1046e4edff410d5c
+0f305f26fff2b18c918b3f02f1798eb7c
+0fa9f02ce1e64089de5f81521066111dd
+00038f8f8e0cc0f780ef90b8202edea06
+004fdeeaef32e145cf7001d44f1eb0baa
+005c4f7b1f11ef8760657174c0c940dd1
+0f2700f361c50fee71d9910c0e4a8e8f2
+0fd42e90907ffe655e691e1941190eb95
+013d3f40309f4fb9bf2001ba50809f3d0
+01e070a89ebd60a8705180a020154ea25
+0ebe9f95b082f19520a2a1dd9f03bf3cd
+00f5fe0d2ecf81e5c0c6c14cdf345155a
+0e43e0967ec081914e2eff9a7e67c0b86
+00de7e77b0debf0efeba01cb90a301794
+00f92053700a3e3fe1c650f5917df1239
+01b3ee29af703e50fecd410d717430b04
+016dfefbeebfa18f2ec741e04fc93f698
+00a3504230fecf8f7e40c04f90aaf0089
+0f690f9b7026bf82ef6cffdd5e3b31c45
+0ea89025c0f9a10e7fc89fcef1b3ffc07
+0f1e5fb8b087ff00afbfa15df0dda191d
+0134ae204eee71323f0baedef141c1d15
+014351e8b1c1410cd0aaf0f03ef98ffb5
+00872e19d11b004c0fc70e37ffa0cff18
+003c0177af9b4ead9f8580e54ffee1140
+0fca817e4e0ff0dbc09941588083f00b4
+0ea26fe7505b7087ff72cead80f79ebea
+0fb24f79018531040fa79e3a6f160f40f
+0e11df42aeb8d0e96e8ba162e159efbaa
+007da194614a10448f498f88ef59e1c5f
+01e0c01e2fd261ded0e1801f11928ed8c
+0ea1217b019d70775063f046be495178b
+01d0106c10714ece30bb0e71d142a03d7
+0f1170e2e0e63122ee8eae4f30b421bb6
+0ec181a73012119bde7fee20716c31ccf
+0eca3062b0ee3ef900975ff6ae412f897
+003abfb2e14db14b913360a90ffdf060c
+0f0def46fe591efac044af206fc40fb1e
+00f6c1230092f12ba07091d66e947f2e0
+0028ff43a0c3f0bbb11a50b3808f81d8a
+0fc25fae8e87bfb1bf000ebc2f1aaf595
+00043f59bfa6eeb1ffc1f0037fb900069
+01c4a1681f2aceec51ca5090a081dea42
+008ef1ac10fff0bb1ede00c0fefd213e5
+0e7911210f1e5038fed9af759122cec7a
+0e4cdf9f6fab61cd1fd221ad5ed9f12e6
+0077afb4618dc02381b20ec75f9dd1479
+0ff58f95509fb1475f7e80f34f78be906
+0e6efea8cea520ce80b6b064afe341217
+0fc771c9eeb340c0419fdef6900d0f444
+00e8cf10411a3ea4b1f220954e22d1716
+002870e1202d0eb890db4eaf1ff59ec3d
+0ef03f87ee863e55b1a5c066d15610eb3
+10000000000000000000400013f000000
+0f8601a3b1958e687029c0b5f0c5c1605
+0e93d14c0f42f08e7fd720fdffe4ee304
+0eb8dee13eace14df0f4af441f3d1f204
+0ff00e1bce458eaa3f6eaef2ce31111b1
+01d82ef0f0a7516ac08881f010485046b
+0f205ec410cbee9121d73e767f81010e1
+0fa5fe9e70b74e75d09920588e82e0bbd
+0e686ed7404b9f61816d5f7e30b1c0c72
+0ef4c0f9a0458e68ffcde155e16431665
+0e429f8c1eead13d1f680000902ac0586
+0ffce0d3de3b3ec231bc40db7192ce57e
+0fb04ef6b0388182b141afb4ae3e41631
+0fc23f4270e79ee07ea67f418121301dd
+01a951645057716701d691928131feec1
+0f0c5ed8eeb8a006a1db4e14104eaf6a8
+00d74ed570159f495fdc4fe8a052c0f7f
+0e74f1775ef0310d00a76f7e0e888e648
+0fad516710a911499e630fb990702eb33
+011200116f2b50a9bf4610fea1dd211ed
+005a31b42f5f3f3d80939eb8ae398118e
+0e6961d7b0514f872f6a9e474142ceab0
+0e4271a45f02d0daefc391f081f330657
+01012163b099e1c6919cff59f1962f70a
+009bfe33de507e3c90ee00cf113ff16c3
+0ece616d20d0b05771cf60e11fa6b18e8
+009410b88f8ed14ffea100890ef490642
+01d9ce7c71747fe1ffb5706b50e17178b
+0f0d7fb161b66f1190462f1f21205167e
+017150871fd791991fd961ad61125e206
+013cd0422f2cce6ea15600e84fc28e5e5
+0e438062ce5eaeb35ef28158e00301a37
+011f5084d02dcf82ff8f9f56b1c3be8d5
+1000000000000000000040001ffa00001
+0f6ecece1f60b04a40c1f19b817231a77
+0ef27f264003b0dc7e711e1b9e84d08f3
+0077e055be459086810ea1aeaec6b02ab
+0f25d17cc0970f933062606b8f7ea0f53
+004ffef20ef67f08cef48fed81b981044
+0eda0068b1650f1e3efdbeecde39a1531
+0fef70ee4ffaff93d0ffc093cfdfa0e04
+009be094bfb471e780838fd13e9f3f992
+0fca20bb1e821ea70e25e10b9fa40fc88
+0f6951076f42c1613f36b020bef641811
+0f4af1b9ee43803130b580f7bedbce67a
+0f17a1431eb93eec0f8f7f72c1601042b
+009a1065cfd3fe24b075a0a4ee9b40ad3
+0f27a14c21012fbf7f97ef62ee392e5d1
+006d9ede011f6e75df99c01891bf11085
+01d0e030cfdcf0125f741f752e3a70042
+016881ce8e7961c690902151b01d0e97a
+01933133aec1e17e90f4c1b48135610d9
+00396ef1d1747ee83f4aee637f7141e4a
+01cda0c4e09c0e5eb07affc85ff2a18b8
+0f33eef04ff9a05fe04a0f951e92f0db3
+0157a1ccf0aae1494e32e143210fd14ca
+00c15e31ee5f1e69af51dfad4021800a6
+01e8df4b6e76f10bd1345ff4d0e2fec3e
+006400ad9ec821344e25d0a5f0840e62e
+0fbb51c57e3ceee5ae3c5f2d7e11be92d
+01bdf06b51378ea89f8f8f83c1797066d
+0ea9e1997efadeafd00ec1c9dfdb6e679
+0f14e05e8fc3e10a8e4f503341f07ed30
+0f98a143b05a5fbad16b20a5dfd7411d7
+0090e070d0922eeff1ec8e5f5f829ebd7
+0f18c1a631c931917fbc4f5340c511e55
+100000000000000000004000100800000
+009940087f184fc7007a605c5eb3a039d
+0e896e9adf54807b9e62c00a81e99e88a
+007c4fce3ee91104ffcfb1385fbcd08c2
+011c5ef77e827e733fe61e3ad0beaea56
+0e5271697ef1607f704810a2b001ee0c1
+0f1c2104ef214035d1510eb84f6d90bd1
+01e48e2d31df109710899e2ddf408fe7a
+0f11dfd52f2c20df2f8b9f9a7fad7ef01
+01037e4b807e608c5fa84009203631b37
+00f64e90307fe1d3df3ddf1f61bae1c12
+0172a0efa1a47f87af608eeaceae6112a
+011ce07001c1a0b060e98187b1777f6e6
+0fd851e16f8001b6ef560fc3a0b49156a
+0fdb803b31e2af79cef24e5631130e8e8
+019fce998e5edfac6fe92e8d9fe7be93b
+01de9f170fcfe18c0f08feb9b1c7d02b3
+0f8be16d6095a01f9021102f516e91e30
+0067e1a711907f331005606700a07e764
+0006315cb06ce037af309f21cf9891af2
+0134914130957e8c4fd87f7e6f50702f4
+0088c0102ed03ed3302361727fda5f543
+01b43e3621107fece10390496f9f1e7a2
+0f2d014c20438fced1b8af427e779ee2a
+0eb590893ff900ac413f607edec5efb63
+0f81ee6e20460e2b81414177f1a8507d7
+0eac5108ce15ef673edb31b0f1d551e23
+0e5260946f70eef98f3880eabfd66f705
+0062a18caeb5a1871005d0ed7f78512bc
+00cd31e02fdef0190ebde14ec16451789
+0f5e0e86ce62c08000beaeb3f1d3ce134
+00d4a14ae0db206a117b50925e7ab1a5c
+0054aeba1fd45ea4f0513eb80e9c8fd54
+1000000000000000000030001bc800000
+0ebdd13b107d6ff0e14900809f616ec50
+0f13d1215fd38e14d1eae1a5a037b0a7d
+01a3f195a018c1c2dfe54f141e8c8008d
+0f2ebf94be124fcfa0a5818840b490b9b
+0e54fe5660eaae1cc1dd1fe1108fe012a
+0f853e3b9f6ab1a6be91ffd6101f9f17f
+0ec54170f19ecfd371ae2e76eed9713fe
+012e2130004571a61e372039b09ef0bdb
+0e846116be9f2f93d046ae12c04f9127e
+0ea5dfc9dfccfefc20fbdf6f6020be2a3
+0eaeeee450c620b09e4b6f150f4dde46d
+0fefd0710ebf8e4ae070e1044e614f41b
+0f33af05c159fe6c702be17dd1988e905
+0f918f0f00e6a1bdaf6631a2af2c0f684
+01335e99df757ea8ce358037d14901707
+0fa8fffc9046a10230aaef53510811579
+001d11e2f0e3d04e6f0bee4db01aa1da4
+01cfc0dd8e68afdcbe36d116a17baf38f
+0edd218edf19df63919d6ee5defe01bea
+01730ff44165e0155e596fac41827e9c0
+0ec6fe40bfccffbf90c15fb440ed1e3a0
+0e3d0030708abf07df6c7062e14a3e9ba
+006ef18c2f378fa52e80e0700f902e6dc
+00a1cfcaef633ec09e686f949075e0b6f
+10000000000000000000400013e000000
+0fb1ff3dee5a7ec97fb55f4f4184519ee
+0159bee9205efe33b115218dd02e0e4b9
+0001ff038f6bde4c1e85bf9a0e2100fec
+018cfea29eae00570ee43f1eee1aeff08
+0e1a1005215d5fbeb1c3f0484e6790904
+0fd761c65138710c7f2750e960bb3127f
+0010304edfd4be6d202a508861eb7febb
+0e26f07f80919ff320f76198d1770f5aa
+008530f7211620b510da41bd606fd1545
+0eb3d041119ebe4c3ef1407ba0bffea36
+013cbfe6ef55e01b6f48de2f3fabe0484
+0ef51fb79eb8409aae84f0592e685fb7d
+0f46b0d3b1a3c03baf5bd0f8d17ca119e
+009f2f331f1f1e5eaedf8ffcdfe42f341
+0f307ea5ae10f0debe7c4fee9f245e9c5
+0fdf30c831a96f4aaf571e919ef25e3e5
+0f829e66c18b61980e4420e5f0c9c1807
+0ed9a1ecaf81aeeb1fc470a07ffdbe96e
+011b4f619ec99122afeda1b0f01b61395
+01a60164cf616f4cd042802c4e340e440
+0162309b4ffa4f8f2f740195df5f70b59
+0eb83e804fe1fec92f2e61214e52be25b
+0f4b71ab315cd1f24fb1913d4ede80b67
+0e75efdf404661a34efacfb57ff20fbe8
+0f9e80af51e0116b9e31d1bc11135e4b9
+00e0f188e1befe78304cd0075168feecc
+000490c1c1e13fbf518ce1b11f5e8e8ea
+007a8ec8904dfe2e0f05bfb4efb3b1ee7
+1000000000000000000040001c0000000
+012a61a0c15d6f7c1fe25018dfd60f074
+012e514a9efc8fb53e58de72c0a500f3e
+0e5bb125cf285e58bec7ef1990c6be80c
+011780a35f2a7f225140eecb5eefaeb9e
+0190001c71a57130ef91feec7e26f016f
+008111c74f92eea2df24a07abf49bedea
+0f258fe16f9861d60ff8608f0f81d074b
+01df01bda1b041d1b0c3e009000e10bde
+0f447f30fe1f5176d16d3169a05e71a3c
+01c58fe4c0bd2eddc1306071e17d2fe43
+0fc6bfa74e9e31255fc7ce5d21eb6f00e
+013fbf8cd102ce85e1a401504eb87eb13
+006bf01cf09e5e5ad1c36f905ff50f26e
+00f9dffb6e5551c34fbf407e4e4fb0cf7
+004d8166217f9e7ea08010b4404e50c6c
+006610a8100cdea7a12d1e332fe6616da
+0064dee940eb70957111817441b59e11b
+0e765e4ed042f1c4dfa1df2f3e55af2d5
+0e47df55d012c0b1bea6de30d19acf6ad
+0e6680db6f81718261cdf1d6616261c9a
+0ed59189d0a0df35eef2d1d18e778fc29
+0f870f8c0e2021b41114e07a70aa00b05
+01916f7cef64211c110b2147de2291749
+013661661006d12b414ebea0913ce0d2b
+015b0e4e4f565f631f6ea0e00078f0db4
+0f61612f50858f3c8fb3feefb0cb6f66c
+01d3b1bd80aede74a06edfa1b13471061
+011caf8e9ef5ded1ef3b6ed1c0544128f
+0e4b2f846ecde00a9f3e7e3dd1644e16f
+0ed56ece4e6bd03db06ce18ad033ae71c
+01794127ff58ce1ab10341cdbfadd184b
+0e4bc08b2f90b087e0562f17200641508
+0e9bae2b1eb210c390b5ae94f06df0c5f
+00bfbe70ff0ee0ce6f9cbe85ff053f849
+006e40b4707540c39f6c0ec9de7ce1b08
+010e7fb4ef74cf10d1c4ef2fd0a0de74d
+10000000000000000000900023e800000
+0fd5f04161ca60aa806db167c070be23b
+00f540a0705c0ed86e47b03fefb80e386
+1000000000000000000050001ffc00000
+004240b2b013befd31d75f30702491b39
+0f78ff5e1f1f7e568eee319b4e4ddf31a
+019f9f4d013f8edb700f5f7f101e5f378
+01e751b53fe0405430347e567e14aee24
+0e266f349e88201f61e06e967151c12ef
+0f116e17a031613ff0661fe58e92d01f5
+0e7720580ebff19eded65e96314d1e8a0
+0e91cfc4ce278e82dfccff6d9edff1897
+0eb9de6a9ee2c15e2f9cce1b1e8fa1275
+0e35deed502e20ea91208e54e0fca022b
+00948f9b5077ef056ebcde4c30606153c
+0e5aeeace07570f14083417cee19f0a2c
+0e115e3b3edb91d29007a0f6ae3fc1762
+00e6f1d5ce8a80656ecce0dbaef9ee122
+0e57a0299157410cbf77306511f09f841
+01b35e9a80575f3871d2d1c6f03f11ea1
+01562e725fc09fa7908c41d18ebb50d41
+00d6be181ee16fb9f0ef7fa0af0d8f7ab
+0fd26e721f46d1d09f1860c541ee61562
+0f671e7f008c5f215f3b00fc3fce5f6db
+0fea9e1891d4af5eb032ff049f19b0c96
+0191b160b106bff2900ebf56de95d119a
+004dde21ef0b0ea150e4401080ee7f8fb
+018d603e5fc521449fe3e1dcdf7ec1655
+00393e16213e715d90ee9ecb6f8120ced
+0115fed6de17719df0b5909a30be801eb
+0f4eef3fcf091076b1a021ef3fb210178
+0e2ef08ef1b6df5fdf9c4fa8ffa5d1234
+016c4114a0839f517e8030f2cfcec0441
+00af9162d199207910d4cfbd219810bae
+0e4640e9b04df09461a15f1a6fe59eb57
+0ea0efa3010dae3450847eac40ab01afd
+0e60a1950fd3fef1aff73106f129c1473
+0ffaeed5df337167d092111ccf165ec36
+0ebd7095b08411777184f19b713130367
+0f6ef10581252fffbe650f1720d540287
+0ecc3039c18d1f3cbeea912ce03dc1cf4
+004f4f3b3e4cc08acf674043be3d7ebd3
+10000000000000000000600013d800000
+0e88de3a2047b0ac30e740a5e146f16d2
+00684e31bec6d1172f37af2c008801649
+004c5f45a0cdaedf7f3210bc0f55dfc18
+01f2bed1815bbfc20f17e18900d5bff76
+0e2e51296eea51af4eca91cb40b5df6f9
+0011ce3d30433e97ef86ee5c3eb901348
+0e692f4bfff8fef8eeff9fbf7145ff5f2
+100000000000000000004000180000000
+00e96ef4bf5420bb41171f64315fb0671
+006d31c4904e507eee22fee89fd4a0ddc
+01cc11f25e9a5159f060216a2174ae61c
+0030f16401c12eec002f80395fbf4f3b0
+00a4d164c108e0a210a1a02fdfc2ce348
+00c79e34d14691058eac007f50761e16c
+0ed66031ff55e170f1293ef0befcfe182
+00dc6f51a0b1ef5f7f679fd1819611f11
+0fdf41d1de7abe8aaf62cecb410e4e57c
+016c20517fadfe3261ab2074eef7b0c8e
+0e73b0f531735ecd908b2fd101974e8a2
+010780b110b0cf7c5eae3f9d7ef8eea4c
+0fcf5e1dc0170f297eeeaea40f39df3a0
+01281f8321ae8fc40025017e8edb31cc4
+0ee9002861dee0e4bed40e70aeed51403
+00a6a0acfec1c1ad303fd0a76e4c2025b
+0fce5002a0552f425183de6720b84f111
+0fbeb04c11b081030eba108f61b07f5a0
+0f391089ae4a8144802aeec700a77050c
+009b406acf52802b0148d02d50eb5fd5a
+01d6306b2ed33f3570bca000f0f1cfa9a
+0f8a5fe6fe8b902ace9b200030aeaecb9
+00ea903b00fcdefb01ca3fed50504e612
+01dec195c0b850086fe1417f9076fe209
+0ee51fb0ff78c10bc09a21c89e2251282
+1000000000000000000040001bf800000
+014e719c1f20ceed9075ae8c5ff9dea84
+0ec721ce6f06a08d6ec0cf9401484fa82
+01deced39ff9502f716cae8e514f61aa3
+0ff00ff70fdb11e31ed5f002a0a1cec48
+0fc4f1093f7c412c0ed0de362ec760bc6
+00bfaeeedfc5df3f9183ae1baebd40f8d
+100000000000000000004000100000000
+014f60b7e1134eab9fc61fbe60be80d0c
+01e71e24a0167ff9f137a04cafcc21161
+01a62fcfee49710ecff311bad08d5f5bb
+0130a183e11d700360f421848fa84fadc
+005e207a111c51a8018a60e3900910021
+0f2db097505150fadeb27013fed1812af
+0effb141b1e50efad196febceeea5fb5a
+019e5f2a31a09f48dff88ea5bf13af690
+01462ea6e0401e6e5e1c9fbbced1ce787
+0e787ff6af838f10f17bef468ec97eb54
+01684f3d51a03f994f4d01436e5e0e97a
+0fe6cfb87fba80087ebeaebab0c0ceaa4
+0fd6d1840e30af760f1161049087be7b8
+0f03217091cc0f68910eaf8e0e47c1188
+010691a1cf9bbee11f5a40b9d1631e58c
+0eb30fc2a127603ef0a86eb11f71aea78
+0104df6201f10175317ede3f6e319f46f
+0179d0622f05dfa4d1e2ae998025ee1cd
+0069d050a08eef3bae6aefc6012cdec6b
+0f70ce62313cb0140fcac18f20e8bea58
+01521fe2be4d30971f648e7440daaf507
+0f51f138efc57ff671f30e482fa4efad5
+0fd17fd20f47a0637eb67100d05011166
+004c8ed92058ae8531367e17afc1ae1df
+0eed30c97e4c10961ed9e18fdfdd51091
+01d3ae226ecfa036a0d9ff2c6f3d614c5
+1000000000000000000030000ff800000
+10000000000000000000400013d000000
+0030113c31ccd0ca8ea33f9e71aee0156
+01ddd14d8e865e2e50590e0d3eb2c14d6
+0f870e444ef56edb9002310c6156201eb
+00c7ae24be959e1a0e2f5f763efb602db
+0f9be0690face16cd0adbe6db0dd9fcbb
+018d4e62f1605048d152903ec052a0c4a
+01d4c0759ea64edd307bd190ce6ad022e
+0f37eee4511ba1898e60e1b7b15ae1a0b
+01ad00f0d0a95fc6cfa43f60dfef4fd68
+0fb88eff5e932ed37ff20e242092ae18e
+0f5c3f5d0e601f6b1e5191dd7ff5ee11a
+0e991f89806e7f75415de086de6ce0d94
+00dd7edb912350f6401d11dc0f2101b6c
+0fc68f2970e041a3ffc11e9b210341345
+0e6f808ede70ae3e5fbcd11f0f2d4ed2a
+0e392f56e0107f28b16091cfb180ffa9f
+01e74efad1f1e0f31eb72ec561db80120
+0f655063ce56a0638e975ecc4efb20340
+0e24b054aebc90f3414d70a0a0b2bfb0a
+00a5f0105ef02f43bfa54fbe61b0014a5
+0e1dafd821f24e4d30ae91d4f1da40375
+0f51f1f0ff93508220f79ea63064d0ac0
+01b9dea2b1a390a720410edeee4deeda0
+009c01883f435ed57103e0b07e816ec9a
+00f2cf7481a8efaa00447f3fa1184049e
+0fe3ae4d1f57b158816521bf01bcfef93
+0134df251177d0b55fd36efc91b291da9
+0f9ed048bef77fdc800ff1b4eef73ecb4
+0ea5fffec03d5f960187a1dc0e486f87d
+0f08d0a77fe9a00211052efbff1d0ec0a
+00093e6cfeb6cf0520898ef52ef1a1c87
+0068109f7f5551bd11d8df41d03eb0055
+10000000000000000000300003d000000
+10000000000000000000400017f800001
+01ab0117d08fcfb710552ed000a4be950
+0fd4ff68b1985057dfab0f9470cbffe65
+0fc871b50ee59f8040b7f085d0c0eeb0a
+004dee736f1a5f6a10eee13a8fc83eccf
+0e92402fee1ffe1e406bc0ea7e4b61087
+0f755fd79f3e70f2e04affa66ff9d0a1b
+0f305e56eeee3f002e1f003b8f63811d1
+0e4bae0d0e4480bbe177111d3e76ee719
+00e211cebe38003681563f6a11c6de601
+0095ae8d2f67816da150f1c3802ad01b6
+01a0e0e7a03b40ffa17b5f1010abf1d0d
+0fe5d029fe205193d144cfc300a5b1aaf
+000c6f50d0311fea31839e2210b900903
+0e54df6ebe9eb127019010849f4e30895
+01911fd8b14a316ac189d0729ee331f1f
+0041b1787fff201dc134de3d7e2fa03ad
+01396eb2b14daf26c010de7081807e49f
+0f4d61986ec5b0d8ceaaff60515d807e0
+011030e1f12330c4b16a4f0d4e1f3f69f
+0ea06edc910f213c4f7ab07cfe27b0372
+00b791760fa43f7bdf7ba1af510901acb
+0e1a2ed89eb0811f603c81edcfa410bca
+0ef88fecaf62f1751e173e9dd0f94efe5
+0197bef49ebbb137d0826e994037811d6
+0fcd51bd2015004cc1198e81511bbf137
+0eee1fb431274098907cb1bc3f5b6112c
+013e7f56ffa410f8b1147ee50f8a8f979
+0ebe41964eff1164e0fd30325e4ef1b36
+0ffc2fc2ce80f0310fbfd15f01859f817
+0e9eafeac0ae91d3e09df0da7e9c909a2
+016df0104e798f789ee8b1711ec8f0557
+0fd3aeb560d9b1b09e932f735e18919b7
+10000000000000000000500013e000000
+00828eee4fd4df4fff96ee5030356fcf3
+012a11295fa91fe601727146015a4ef27
+00503eae319540a3bf72cf027e5aa0076
+0192e08b40ef402381ba707e7e3460883
+017691e22070dfedfe83e0a4712ac1ef6
+0156205f9f11c1ebc06870d511c7af16f
+018cfe1bb037ef0ef1606079df3420f45
+01d6f14e2ffdaf0a415b4fe35f939f918
+00f8403a6eded148014dee916f12d01db
+0e68fefdd05d3e128e6df0d95153defc4
+0082b128a0cddfa0e1ee4f5101283145a
+0f037f7980cc91473e33a05d104070325
+0f6f013a4183d15d7f45cf6b80c49e42b
+0f8200056f8b3162febaee9fd19381600
+00ded1bd6ec3aedf1e584efa1fd0205a1
+01a06fbefe682097cf797ebf41be4f09b
+006c9ea12f713e42beee5f304faab1771
+002060a3c04a6f11ee931048a18ce044f
+0e491fa5dee41f412fd7f0c37e6c5ec82
+1000000000000000000040001ff800000
+00ef0e76bf47d0d57eb27172ee9d7e40e
+0f371ebd6081ffe3b017ef31a0cd40adf
+0ec59fa67eeb103b3ec4708fd17ae1145
+0f320119b140de407e1faf5061c100c43
+0f42efbb31eabe15ae321f5e80c61e349
+0eff70ac8ee4a05b6042ce303115ef164
+00cdb19ec07281de90d9efcc5fced0f11
+014d1f6caff140cd619f6ed7af5db0846
+0f4e9fe390bb715e9e1d4e9e6e33aef84
+0fa48edc61788fb0fe8c7e738f4fefefe
+0e3490c9a01960b8cf6db028a15f0fa00
+0fd94fcfb0a7f135cf915185a12abfc56
+007e014b0e5e600a60ebb0523f705e7f4
+0fdfbf0a605b3002af48cf94be984e859
+0ff840e9bf5cb10f9e2a8fc11ee8707b8
+0f7b90f22f215f53e051316310e28f364
+00ac7178c0654ed0414161292f80ee380
+00340ef7c0693e1e1ead1f4d200aff083
+0f19b08f21a39ec05e87fe9b80d90063f
+019b8f266e108f85ef6afe64b0452fae1
+0152a0b02f9bbea3c0413fb4c197eeafa
+100000000000000000004000100000000
+0f138f1160a660e19159010d80357e2f3
+0e579089ce1360e87f30af3be12e8f572
+01d96e8ba0c250342eff403221a6d17b7
+01360ec00164b0972e7181ee4ff5f0216
+01f05f500f8f41c14059c17dcf6c4f411
+0e9ecf404f757065ceb361a6a13d0e152
+0e2181dcff155e226fe1ce2bc1d790103
+00304ed790e12e6e2e1c31093f709067a
+01a9f17660daf1541042ef873fe7215d9
+0eb6b00c8125fe2b2fc700ce30676f7fc
+0fd2a0b751c9c1108e391fd7be546e1c6
+019d3eb98187e0c71e0f70b00e533f3dd
+0f41a1c97f2340cb8e1e202320c7fe90d
+005f4f592e1061756fb21ffa60a30fd33
+009b91c0ff2bf163b010116d91157092e
+0e97c08d10e3b1cddfe880f9af691173e
+0e50ffd420ce30841e512f8d50111e530
+0e246f55aeffbf826ed0408c7e8b008aa
+0fbd2ec930a8f13df0bd1eed1fa23f7f8
+009a008fd0b5818f913fc0a97f8b9f9ef
+0fe55e2d916a5e65aea0fe482ff40ff8e
+000bfe70a0aaaebdbf53df30c1a2a0b5f
+0e9f61a9707f6fb18f408ee6be83de1ac
+00b2e1a50e85e14351176fc9ef0bde235
+0f4bbfe8e1dd11e9fecdbfce9109d1589
+0005c06c2fb310026074104c7027feb7b
+00a411b6605ace52ff27713fa0b501694
+00f90e12d13410090e250f8b008270170
+01ec4fe920c500d26e578e4fc1ac4e14a
+014291c13e917e612f227e3def4ef0e71
+0e6820188fc5d103a1ead1da5e232e7f7
+004f0ea4209b4e694f04bf207152af233
diff --git a/tests/cases/eps/out.hex b/tests/cases/eps/out.hex
new file mode 100644
index 0000000..20ba292
--- /dev/null
+++ b/tests/cases/eps/out.hex
@@ -0,0 +1,51 @@
+c6857770c6f834da
+469d80a8c68307f2
+4657fdeb4718d3e3
+c579daf2c660e38e
+c4584146c6c582cc
+c628dcdac60536a1
+c6c6bb5946acd38a
+c6a960604587146c
+46af4023471bb97c
+46ad62dac73d2eb0
+c6d9886046968e62
+c709d3ba46fe7198
+46fb7cda46cb19fb
+465e8ab3c5f0e770
+43bf75f4c71b870b
+c6ad60c1c47b8116
+47169eed461898b2
+c64ca6834535efee
+c2963b68c5b6800e
+4678cd0fc6a888bc
+c5ab84e846848b28
+463c3687c65efc48
+c6c468cfc73a225a
+4651da9a46092e86
+466cb193c4d05ef3
+459cf3904721afc9
+c709c9fb45e6c85e
+4691549746d67534
+472a6f8a442e804a
+4693dfcac57603be
+c69d44dbc6e93e77
+c71bdc97c67d0d6e
+c6e97d2246d5e243
+46a4042dc51125e2
+46b7710446c96655
+c7808fbac59e61d9
+46483daac60b8804
+4665e89346d2fba1
+46e69ba4445ba6aa
+c5940a20c65bdc38
+46920a95c4cdeab2
+45ac1ce8c6d2c978
+c690e7d5c6024edc
+453ea0bf449ab95e
+46eb07a747246a5b
+c6bacb9d46f1db72
+44365c14453d8577
+c6fa16dac6b90db2
+c5bb53a645c41b70
+c67feb0046dd8f09
+c680b20cc728c544
diff --git a/tests/cases/range/out.hex b/tests/cases/range/out.hex
index e4c1f1b..c3b7746 100644
--- a/tests/cases/range/out.hex
+++ b/tests/cases/range/out.hex
@@ -1,24 +1,24 @@
-c6cab578464d0327
-c48c312ac6d323ae
-c706c3b0c6c1f3d7
-45751077c6805565
-c476fb1c4631fb8b
-45a53342450c6386
-c69f1d05c73ee772
-462fdc58c66b7fe8
-4690bd7a4688c153
-472cbf7b4671368a
-467c3bf0c6ffcaab
-46589bc5c5bb4314
-46f7e1b0c6403c01
-c66ebf0f468bbe7c
+c6cab244464ce6dc
+c48cc8e3c6d323f8
+c706b8fbc6c1f2d4
+45752042c68047f5
+c4765bce4631c8a4
+45a528b8450c8c24
+c69f06c2c73ef3dc
+462f98ccc66b6208
+4690d30d4688a314
+472cca824670f2e8
+467c420ec6ffc3fc
+46588730c5bbbc6b
+46f8007cc6403eca
+c66ed276468bf345
 c646297cc6cec0ab
 429f301846a11ca9
 4597f0be466255ad
 c6cc98d9463d571e
-468ca0c3c58cd062
-c70a36fd4602a8e7
-c75ca537c5815d70
+468c7850c58b672d
+c70a3e1b46031056
+c75ca69ac582078f
 c52e8809c60550ec
 44f5bb3e43dbdde8
 45c5ddf345a4f1e3
