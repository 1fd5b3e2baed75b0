_05794_
_01321_
net18088
_04102_
net13743
