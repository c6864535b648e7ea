s/assign grant = (|upper_request) ? upper_first : request_first;/assign grant = request_first;/
