# Written by flow/stages/eco_freeze.tcl: the release's cells that the ECO removes
[frozen]
except = ["_32186_", "_41750_", "_41752_", "_41758_", "_41759_", "_41760_", "_41761_", "_41833_", "_41834_", "_41835_", "_41836_", "_45111_", "_45112_", "_45147_", "_45180_", "_45181_", "_45186_", "_45191_", "_45192_", "_45193_", "_45195_", "_45198_", "_45214_", "_45215_", "_45314_", "_45330_", "_45342_", "_45343_", "_45344_", "_45404_", "_45405_", "_45407_", "_45408_", "_45410_", "_45412_", "_45416_", "_45419_", "_45422_", "_45425_", "_45435_", "_45438_", "_45441_", "_45444_", "_45448_", "_45451_", "_45459_", "_45512_", "_45513_", "_45519_", "_45520_", "_45521_", "_45522_", "_45523_", "_45524_", "_45525_", "_45526_", "_45527_", "_45528_", "_45529_", "_45530_", "_45531_", "_45532_", "_45533_", "_45534_", "_45536_", "_45537_", "_45538_", "_45539_", "_45540_", "_45541_", "_45542_", "_45544_", "_45545_", "_45546_", "_45547_", "_45548_", "_45549_", "_45550_", "_45551_", "_45552_", "_45553_", "_45554_", "_45555_", "_45556_", "_45557_", "_45558_", "_45559_", "_45563_", "_45565_", "_45771_", "_45772_", "_45773_", "_45774_", "_45776_", "_45778_", "_45781_", "_45809_", "_54240_", "_54241_", "_54242_", "_54248_", "_54254_", "_54255_", "_54256_", "_54269_", "_54577_", "_54578_", "_55767_", "place4189", "place4190", "place4194", "place4195", "place4225", "place4226", "place4227", "place4228", "place4229", "place4230", "place4310", "place4361", "place4372", "place5148"]
reason = "they drove only logic that the patch replaces"
