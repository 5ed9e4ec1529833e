rtl/models/fakeregfile_128x64.v
rtl/models/fakeram7_64x256.v
