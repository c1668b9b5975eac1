930232c0d46305cec1c6635bdff611adbe9c60de5fb519a5e8a78112af11693b  rae_eco/final/rae.def
