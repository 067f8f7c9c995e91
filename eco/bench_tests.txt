+test=latency +status=1
