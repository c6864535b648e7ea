s/32'h4154_0002/32'h4154_0001/
